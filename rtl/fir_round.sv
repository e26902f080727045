// Half-even requantizer

module fir_round #(
  parameter int WIDTH = 32,
  parameter int SHIFT = 11
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      result,
  output logic                    clamped
);

  localparam int QUOTIENT_WIDTH = WIDTH - SHIFT;

  logic signed [QUOTIENT_WIDTH-1:0] quotient;
  logic                             round_up;
  logic signed [QUOTIENT_WIDTH:0]   rounded;

  // Round up above half, and at exactly half when the quotient is odd
  assign quotient = value[WIDTH-1:SHIFT];
  assign round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
  assign rounded = {quotient[QUOTIENT_WIDTH-1], quotient} + {{QUOTIENT_WIDTH{1'b0}}, round_up};

  // Saturate to 16 bits
  assign clamped = (rounded > 32767) || (rounded < -32768);
  always_comb begin
    if (!clamped) begin
      result = rounded[15:0];
    end else if (rounded[QUOTIENT_WIDTH]) begin
      result = -16'sd32768;
    end else begin
      result = 16'sd32767;
    end
  end

endmodule
