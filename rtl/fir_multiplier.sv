// Tap multiplier

module fir_multiplier (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [11:0] coefficient,
  output logic signed [27:0] product
);

  logic [12:0]      recode_bits;
  logic [5:0][27:0] rows;
  logic [27:0]      last_negate;

  // Recode the coefficient in overlapping bit triples
  assign recode_bits = {coefficient, 1'b0};

  // Form one radix-4 Booth row per bit pair. A negated row is only inverted,
  // and its missing one goes into a free low bit of the next row.
  always_comb begin
    last_negate = '0;
    for (int k = 0; k < 6; k++) begin
      logic [2:0]  window;
      logic [27:0] magnitude;
      logic        negate;
      window = recode_bits[2*k +: 3];
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 28'(sample);
        3'b011, 3'b100: magnitude = 28'(sample) << 1;
        default: magnitude = '0;
      endcase
      negate = window[2] & ~(window[1] & window[0]);
      rows[k] = ((negate ? ~magnitude : magnitude) << (2 * k)) | last_negate;
      last_negate = 28'(negate) << (2 * k);
    end
  end

  // Add three rows without carry propagation
  function automatic logic [1:0][27:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [1:0][27:0] level_1_low;
  logic [1:0][27:0] level_1_high;
  logic [1:0][27:0] level_2;
  logic [1:0][27:0] level_3;
  logic [1:0][27:0] level_4;

  // Reduce seven rows to two
  assign level_1_low = compress(rows[0], rows[1], rows[2]);
  assign level_1_high = compress(rows[3], rows[4], rows[5]);
  assign level_2 = compress(level_1_low[0], level_1_low[1], level_1_high[0]);
  assign level_3 = compress(level_2[0], level_2[1], level_1_high[1]);
  assign level_4 = compress(level_3[0], level_3[1], last_negate);

  logic [27:0] partial_sum;
  logic [27:0] partial_carry;

  // Register the carry-save pair
  always_ff @(posedge clk) begin
    partial_sum <= level_4[0];
    partial_carry <= level_4[1];
  end

  // Add the carry-save pair
  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

endmodule
