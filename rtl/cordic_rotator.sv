// CORDIC rotator

module cordic_rotator
  import duc_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [23:0]        phase_word,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               saturated
);

  localparam int STAGES = ROTATOR_STEPS / 2;

  typedef logic signed [ROTATOR_WIDTH-1:0] coordinate_t;

  coordinate_t        x [STAGES+1];
  coordinate_t        y [STAGES+1];
  logic signed [23:0] z [STAGES+1];
  coordinate_t        sample_i;
  coordinate_t        sample_q;
  coordinate_t        start_x;
  coordinate_t        start_y;
  logic signed [23:0] start_z;

  assign sample_i = coordinate_t'(in_i);
  assign sample_q = coordinate_t'(in_q);

  // Pre-rotate by the quadrant
  always_ff @(posedge clk) begin
    case (phase_word[23:22])
      2'd0: begin
        start_x <= sample_i;
        start_y <= sample_q;
      end
      2'd1: begin
        start_x <= -sample_q;
        start_y <= sample_i;
      end
      2'd2: begin
        start_x <= -sample_i;
        start_y <= -sample_q;
      end
      default: begin
        start_x <= sample_q;
        start_y <= -sample_i;
      end
    endcase
    start_z <= {2'b00, phase_word[21:0]};
  end

  assign x[0] = start_x;
  assign y[0] = start_y;
  assign z[0] = start_z;

  // Run two micro-rotations per stage
  for (genvar s = 0; s < STAGES; s++) begin : stage
    cordic_stage #(
      .FIRST_STEP(2 * s)
    ) u_stage (
      .clk  (clk),
      .x_in (x[s]),
      .y_in (y[s]),
      .z_in (z[s]),
      .x_out(x[s+1]),
      .y_out(y[s+1]),
      .z_out(z[s+1])
    );
  end

  // Remove the CORDIC gain
  cordic_gain u_gain (
    .clk      (clk),
    .x_in     (x[STAGES]),
    .y_in     (y[STAGES]),
    .out_i    (out_i),
    .out_q    (out_q),
    .saturated(saturated)
  );

endmodule
