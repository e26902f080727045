// CORDIC stage

module cordic_stage
  import duc_pkg::*;
#(
  parameter int FIRST_STEP = 0
) (
  input  logic                            clk,
  input  logic signed [ROTATOR_WIDTH-1:0] x_in,
  input  logic signed [ROTATOR_WIDTH-1:0] y_in,
  input  logic signed [23:0]              z_in,
  output logic signed [ROTATOR_WIDTH-1:0] x_out,
  output logic signed [ROTATOR_WIDTH-1:0] y_out,
  output logic signed [23:0]              z_out
);

  localparam int STEPS_PER_STAGE = 2;

  typedef logic signed [ROTATOR_WIDTH-1:0] coordinate_t;
  typedef logic signed [23:0] angle_t;

  // Round half to even after an arithmetic shift
  function automatic logic round_bit(coordinate_t value, int shift);
    logic guard;
    logic sticky;
    if (shift == 0)
      return 1'b0;
    guard = value[shift-1];
    sticky = |(value & ((coordinate_t'(1) <<< (shift - 1)) - coordinate_t'(1)));
    return guard & (sticky | value[shift]);
  endfunction

  coordinate_t x [STEPS_PER_STAGE+1];
  coordinate_t y [STEPS_PER_STAGE+1];
  angle_t      z [STEPS_PER_STAGE+1];

  // Run the micro-rotations of this stage
  always_comb begin
    x[0] = x_in;
    y[0] = y_in;
    z[0] = z_in;
    for (int k = 0; k < STEPS_PER_STAGE; k++) begin
      logic positive;
      logic negative;
      logic carry_x;
      logic carry_y;
      coordinate_t shifted_x;
      coordinate_t shifted_y;
      positive = ~z[k][23];
      negative = z[k][23];
      carry_x = round_bit(y[k], FIRST_STEP + k) ^ positive;
      carry_y = round_bit(x[k], FIRST_STEP + k) ^ negative;
      shifted_x = x[k] >>> (FIRST_STEP + k);
      shifted_y = y[k] >>> (FIRST_STEP + k);

      // Fold the rounding and the negation into the carry input of each adder
      x[k+1] = x[k] + (shifted_y ^ {ROTATOR_WIDTH{positive}})
             + coordinate_t'(carry_x);
      y[k+1] = y[k] + (shifted_x ^ {ROTATOR_WIDTH{negative}})
             + coordinate_t'(carry_y);
      z[k+1] = z[k] + (angle_t'(ROTATOR_ANGLE[FIRST_STEP + k]) ^ {24{positive}})
             + angle_t'(positive);
    end
  end

  // Register the stage result
  always_ff @(posedge clk) begin
    x_out <= x[STEPS_PER_STAGE];
    y_out <= y[STEPS_PER_STAGE];
    z_out <= z[STEPS_PER_STAGE];
  end

endmodule
