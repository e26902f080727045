// FIR sub-filter

module fir_subfilter
  import duc_pkg::*;
#(
  parameter bit CROSS = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [1:0]         phase,
  input  logic               shadow_write,
  input  logic               shadow_word,
  input  logic [47:0]        shadow_data,
  input  logic               swap,
  input  logic [3:0][15:0]   history_i,
  input  logic [3:0][15:0]   history_q,
  output logic signed [30:0] sum_i,
  output logic signed [30:0] sum_q
);

  logic             shadow_clk;
  logic             active_clk;
  logic [3:0][23:0] shadow_taps;
  logic [3:0][23:0] active_taps;

  // Tap bank clock gates
  clock_gate shadow_gate (
    .clk         (clk),
    .enable      (shadow_write | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  clock_gate active_gate (
    .clk         (clk),
    .enable      (swap | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // Load one word into the shadow bank
  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_taps <= '0;
    end else if (shadow_word) begin
      shadow_taps[3:2] <= shadow_data;
    end else begin
      shadow_taps[1:0] <= shadow_data;
    end
  end

  // Copy the shadow bank at a swap
  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_taps <= '0;
    end else begin
      active_taps <= shadow_taps;
    end
  end

  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  coef_t              tap_real;
  coef_t              tap_imag;
  logic               first_operand;

  // Select the tap and sample of this phase
  always_ff @(posedge clk) begin
    operand_i <= history_i[phase];
    operand_q <= history_q[phase];
    tap_real <= active_taps[phase][11:0];
    tap_imag <= active_taps[phase][23:12];
    first_operand <= (phase == 2'd0);
  end

  logic signed [27:0] product_real_real;
  logic signed [27:0] product_imag_imag;
  logic signed [27:0] product_real_imag;
  logic signed [27:0] product_imag_real;

  // Real multipliers
  fir_multiplier real_real (
    .clk         (clk),
    .sample      (operand_i),
    .coefficient (tap_real),
    .product     (product_real_real)
  );

  fir_multiplier imag_imag (
    .clk         (clk),
    .sample      (operand_q),
    .coefficient (tap_imag),
    .product     (product_imag_imag)
  );

  fir_multiplier real_imag (
    .clk         (clk),
    .sample      (operand_i),
    .coefficient (tap_imag),
    .product     (product_real_imag)
  );

  fir_multiplier imag_real (
    .clk         (clk),
    .sample      (operand_q),
    .coefficient (tap_real),
    .product     (product_imag_real)
  );

  logic               first_partial;
  logic               first_product;
  logic               first_combined;
  logic signed [28:0] combined_i;
  logic signed [28:0] combined_q;

  // Delay the first-tap flag beside the multipliers
  always_ff @(posedge clk) begin
    first_partial <= first_operand;
    first_product <= first_partial;
    first_combined <= first_product;
  end

  // Combine the products, conjugating the sample of a cross term
  always_ff @(posedge clk) begin
    if (CROSS) begin
      combined_i <= product_real_real + product_imag_imag;
      combined_q <= product_real_imag - product_imag_real;
    end else begin
      combined_i <= product_real_real - product_imag_imag;
      combined_q <= product_real_imag + product_imag_real;
    end
  end

  // Accumulate, loading on tap 0
  always_ff @(posedge clk) begin
    if (first_combined) begin
      sum_i <= 31'(combined_i);
      sum_q <= 31'(combined_q);
    end else begin
      sum_i <= sum_i + 31'(combined_i);
      sum_q <= sum_q + 31'(combined_q);
    end
  end

endmodule
