// Band input stage and slot counter

module input_stage (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] band_a_i,
  input  logic signed [15:0] band_a_q,
  input  logic               band_a_valid,
  input  logic signed [15:0] band_b_i,
  input  logic signed [15:0] band_b_q,
  input  logic               band_b_valid,
  input  logic               frame_strobe,
  input  logic [1:0]         band_enable,
  output logic [1:0]         phase,
  output logic               slot_end,
  output logic signed [15:0] x_a_i,
  output logic signed [15:0] x_a_q,
  output logic signed [15:0] x_b_i,
  output logic signed [15:0] x_b_q,
  output logic               strobe,
  output logic               realign,
  output logic               underrun_a,
  output logic               underrun_b,
  output logic               overrun_a,
  output logic               overrun_b
);

  logic signed [15:0] input_i [2];
  logic signed [15:0] input_q [2];
  logic [1:0]         input_valid;
  logic               input_strobe;
  logic               running;
  logic [1:0]         take;
  logic signed [15:0] hold_i [2];
  logic signed [15:0] hold_q [2];
  logic [1:0]         seen;
  logic [1:0]         repeated;
  logic               slot_counted;
  logic signed [15:0] sample_i [2];
  logic signed [15:0] sample_q [2];
  logic [1:0]         underrun;
  logic [1:0]         overrun;

  // Input registers
  always_ff @(posedge clk) begin
    input_i[0] <= band_a_i;
    input_q[0] <= band_a_q;
    input_i[1] <= band_b_i;
    input_q[1] <= band_b_q;
  end

  // Clear valids and strobe so that the edge after reset is the first to accept them
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 2'b00;
      input_strobe <= 1'b0;
    end else begin
      input_valid <= {band_b_valid, band_a_valid};
      input_strobe <= frame_strobe;
    end
  end

  // End no slot in the first cycle after reset, which still shows phase 3
  always_ff @(posedge clk) begin
    running <= !rst;
  end

  // Strobe and realign
  assign strobe = input_strobe & ~rst;
  assign realign = strobe & (phase != 2'd3);
  assign slot_end = ((phase == 2'd3) & running & ~rst) | strobe;

  // Slot counter
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 2'd3;
    else if (strobe)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign take = input_valid & band_enable & {2{~rst}};

  // Holding registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || slot_end) begin
        hold_i[b] <= '0;
        hold_q[b] <= '0;
        seen[b] <= 1'b0;
        repeated[b] <= 1'b0;
      end else if (take[b]) begin
        hold_i[b] <= input_i[b];
        hold_q[b] <= input_q[b];
        seen[b] <= 1'b1;
        repeated[b] <= seen[b];
      end
    end
  end

  // Select the sample of the ending slot
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sample_i[b] = take[b] ? input_i[b] : hold_i[b];
      sample_q[b] = take[b] ? input_q[b] : hold_q[b];
    end
  end

  assign x_a_i = sample_i[0];
  assign x_a_q = sample_q[0];
  assign x_b_i = sample_i[1];
  assign x_b_q = sample_q[1];

  // Record slot events only for full slots
  assign slot_counted = slot_end & ~realign & ~rst;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      underrun[b] = slot_counted & band_enable[b] & ~take[b] & ~seen[b];
      overrun[b] = slot_counted & band_enable[b] & (repeated[b] | (take[b] & seen[b]));
    end
  end

  assign underrun_a = underrun[0];
  assign underrun_b = underrun[1];
  assign overrun_a = overrun[0];
  assign overrun_b = overrun[1];

endmodule
