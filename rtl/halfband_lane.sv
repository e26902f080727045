// Halfband filtered lane

module halfband_lane
  import duc_pkg::*;
  import halfband_pkg::*;
#(
  parameter int    K = 6,
  parameter coef_t COEF [K] = HALFBAND_1_COEF,
  parameter int    TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic signed [15:0]   taps [2 * K],
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic signed [15:0]   result,
  output logic                 saturated,
  output logic [TAG_WIDTH-1:0] tag_out
);

  // Size the sum for the largest magnitude that the coefficients can reach
  function automatic int sum_width();
    longint bound;
    longint magnitude;
    bound = 0;
    for (int j = 0; j < K; j++) begin
      magnitude = longint'(COEF[j]);
      if (magnitude < 0) begin
        magnitude = -magnitude;
      end
      bound += magnitude;
    end
    return $clog2(bound * 65536 + 1) + 1;
  endfunction

  // Digit of a coefficient in non-adjacent form
  function automatic int signed_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int b = 0; b <= position; b++) begin
      digit = rest % 2 == 0 ? 0 : 2 - ((rest % 4 + 4) % 4);
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  localparam int SUM_WIDTH = sum_width();
  localparam int DIGITS = $bits(coef_t) + 1;
  localparam int LEVELS = $clog2(K);
  localparam int LATENCY = halfband_lane_latency(K);

  logic signed [16:0]          pre_sum [K];
  logic signed [SUM_WIDTH-1:0] product [K];
  logic signed [SUM_WIDTH-1:0] stage [LEVELS + 1][K];
  logic signed [SUM_WIDTH-1:0] direct [LEVELS + 1][K];
  logic signed [15:0]          rounded;
  logic                        clamped;
  logic [TAG_WIDTH-1:0]        tag_delay [LATENCY];

  // Pre-add symmetric pairs
  always_ff @(posedge clk) begin
    for (int j = 0; j < K; j++) begin
      pre_sum[j] <= taps[j] + taps[2 * K - 1 - j];
    end
  end

  // Multiply by constants as signed-digit shifts and adds
  always_comb begin
    for (int j = 0; j < K; j++) begin
      product[j] = '0;
      for (int b = 0; b < DIGITS; b++) begin
        if (signed_digit(int'(COEF[j]), b) == 1) begin
          product[j] = product[j] + (SUM_WIDTH'(pre_sum[j]) <<< b);
        end else if (signed_digit(int'(COEF[j]), b) == -1) begin
          product[j] = product[j] - (SUM_WIDTH'(pre_sum[j]) <<< b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < K; j++) begin
      stage[0][j] <= product[j];
    end
  end

  // Sum pairwise, registering every second level and the last
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int INPUTS = (K + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int OUTPUTS = (INPUTS + 1) / 2;

    logic signed [SUM_WIDTH-1:0] operand [INPUTS];
    logic signed [SUM_WIDTH-1:0] sum [OUTPUTS];

    for (genvar i = 0; i < INPUTS; i++) begin : take
      if (level % 2 == 0) begin : unregistered
        assign operand[i] = direct[level - 1][i];
      end else begin : registered
        assign operand[i] = stage[level - 1][i];
      end
    end

    for (genvar i = 0; i < OUTPUTS; i++) begin : pair
      if (2 * i + 1 < INPUTS) begin : add
        assign sum[i] = operand[2 * i] + operand[2 * i + 1];
      end else begin : pass
        assign sum[i] = operand[2 * i];
      end
    end

    for (genvar i = 0; i < OUTPUTS; i++) begin : keep
      if (level % 2 == 0 || level == LEVELS) begin : registered
        always_ff @(posedge clk) begin
          stage[level][i] <= sum[i];
        end
      end else begin : unregistered
        assign direct[level][i] = sum[i];
      end
    end
  end

  // Requantize
  halfband_round #(
    .WIDTH(SUM_WIDTH)
  ) round (
    .value    (stage[LEVELS][0]),
    .result   (rounded),
    .saturated(clamped)
  );

  always_ff @(posedge clk) begin
    result <= rounded;
    saturated <= clamped;
  end

  // Delay the tag with the data
  always_ff @(posedge clk) begin
    tag_delay[0] <= tag_in;
    for (int i = 1; i < LATENCY; i++) begin
      tag_delay[i] <= tag_delay[i - 1];
    end
  end

  assign tag_out = tag_delay[LATENCY - 1];

endmodule
