// Band sum

module band_sum (
  input  logic               clk,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic               mask_a,
  input  logic               mask_b,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q,
  output logic               saturated
);

  typedef logic signed [16:0] sum_t;

  typedef struct packed {
    logic               saturated;
    logic signed [15:0] sample;
  } result_t;

  // Clamp a sum to 16 bits
  function automatic result_t saturate(sum_t value);
    result_t result;
    result.saturated = value[16] != value[15];
    if (!result.saturated)
      result.sample = value[15:0];
    else if (value[16])
      result.sample = -16'sh8000;
    else
      result.sample = 16'sh7fff;
    return result;
  endfunction

  logic signed [15:0] term_a_i;
  logic signed [15:0] term_a_q;
  logic signed [15:0] term_b_i;
  logic signed [15:0] term_b_q;
  result_t            sum_i;
  result_t            sum_q;

  // Mask the bands
  assign term_a_i = mask_a ? a_i : '0;
  assign term_a_q = mask_a ? a_q : '0;
  assign term_b_i = mask_b ? b_i : '0;
  assign term_b_q = mask_b ? b_q : '0;

  // Add and saturate
  assign sum_i = saturate(sum_t'(term_a_i) + sum_t'(term_b_i));
  assign sum_q = saturate(sum_t'(term_a_q) + sum_t'(term_b_q));

  always_ff @(posedge clk) begin
    z_i <= sum_i.sample;
    z_q <= sum_q.sample;
    saturated <= sum_i.saturated | sum_q.saturated;
  end

endmodule
