// Halfband requantize

module halfband_round #(
  parameter int WIDTH = 28,
  parameter int SHIFT = 11
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      result,
  output logic                    saturated
);

  localparam int QUOTIENT_WIDTH = WIDTH - SHIFT;

  logic signed [QUOTIENT_WIDTH-1:0] quotient;
  logic                             round_up;
  logic [15:0]                      rounded;
  logic                             above;
  logic                             below;

  // Round half to even
  assign quotient = value[WIDTH-1:SHIFT];
  assign round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
  assign rounded = quotient[15:0] + {15'd0, round_up};

  // Saturate to 16 bits, deciding from the quotient beside the increment
  assign above = quotient > 32767 || (quotient == 32767 && round_up);
  assign below = quotient < -32769 || (quotient == -32769 && !round_up);
  assign saturated = above | below;

  always_comb begin
    if (above) begin
      result = 16'sh7fff;
    end else if (below) begin
      result = 16'sh8000;
    end else begin
      result = rounded;
    end
  end

endmodule
