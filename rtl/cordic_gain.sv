// CORDIC gain correction

module cordic_gain
  import duc_pkg::*;
(
  input  logic                            clk,
  input  logic signed [ROTATOR_WIDTH-1:0] x_in,
  input  logic signed [ROTATOR_WIDTH-1:0] y_in,
  output logic signed [15:0]              out_i,
  output logic signed [15:0]              out_q,
  output logic                            saturated
);

  localparam int PRODUCT_WIDTH = ROTATOR_WIDTH + 15;
  localparam int LOW_WIDTH = ROTATOR_WIDTH + 3;
  localparam int SHIFT = 15;
  localparam int QUOTIENT_WIDTH = PRODUCT_WIDTH - SHIFT + 1;

  typedef logic signed [ROTATOR_WIDTH-1:0] coordinate_t;
  typedef logic signed [PRODUCT_WIDTH-1:0] product_t;
  typedef logic signed [LOW_WIDTH-1:0] low_t;
  typedef logic signed [QUOTIENT_WIDTH-1:0] quotient_t;

  typedef struct packed {
    logic               saturated;
    logic signed [15:0] sample;
  } result_t;

  // The product is built from the signed digits 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1
  localparam int GAIN_DIGITS = 2 ** 14 + 2 ** 12 - 2 ** 9 - 2 ** 6 - 2 ** 3 + 2 ** 1;

  // Check the digits against the package constant
  if (GAIN_DIGITS != int'(ROTATOR_GAIN_INVERSE)) begin : gain_check
    $error("cordic_gain digits do not match ROTATOR_GAIN_INVERSE");
  end

  function automatic product_t partial_high(coordinate_t value);
    product_t wide;
    wide = product_t'(value);
    return ((wide <<< 14) - (wide <<< 9)) + ((wide <<< 12) - (wide <<< 6));
  endfunction

  function automatic low_t partial_low(coordinate_t value);
    low_t wide;
    wide = low_t'(value);
    return (wide <<< 1) - (wide <<< 3);
  endfunction

  // Shift right by 15, round half to even and saturate
  function automatic result_t requantize(product_t value);
    quotient_t quotient;
    logic round;
    result_t result;
    quotient = quotient_t'(value >>> SHIFT);
    round = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
    quotient = quotient + quotient_t'(round);
    if (quotient > quotient_t'(32767)) begin
      result.saturated = 1'b1;
      result.sample = 16'sh7fff;
    end else if (quotient < quotient_t'(-32768)) begin
      result.saturated = 1'b1;
      result.sample = -16'sh8000;
    end else begin
      result.saturated = 1'b0;
      result.sample = quotient[15:0];
    end
    return result;
  endfunction

  product_t high_i;
  product_t high_q;
  low_t     low_i;
  low_t     low_q;
  product_t product_i;
  product_t product_q;
  result_t  result_i;
  result_t  result_q;

  // Form the partial products
  always_ff @(posedge clk) begin
    high_i <= partial_high(x_in);
    high_q <= partial_high(y_in);
    low_i <= partial_low(x_in);
    low_q <= partial_low(y_in);
  end

  // Sum the partial products
  always_ff @(posedge clk) begin
    product_i <= high_i + product_t'(low_i);
    product_q <= high_q + product_t'(low_q);
  end

  // Requantize the outputs
  assign result_i = requantize(product_i);
  assign result_q = requantize(product_q);

  always_ff @(posedge clk) begin
    out_i <= result_i.sample;
    out_q <= result_q.sample;
    saturated <= result_i.saturated | result_q.saturated;
  end

endmodule
