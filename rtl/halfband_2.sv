// Halfband 2

module halfband_2
  import duc_pkg::*;
(
  input  logic               clk,
  input  logic               free_clk,
  input  logic               band_on,
  input  logic               scan_en,
  input  logic               u_valid,
  input  logic signed [15:0] u_i,
  input  logic signed [15:0] u_q,
  output logic signed [15:0] s_i,
  output logic signed [15:0] s_q,
  output logic               saturated
);

  localparam int K = HALFBAND_2_UNIQUE;

  logic signed [15:0] history_i [2 * K - 1];
  logic signed [15:0] history_q [2 * K - 1];
  logic signed [15:0] taps_i [2 * K];
  logic signed [15:0] taps_q [2 * K];
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;
  logic               clamped_i;
  logic               clamped_q;
  logic               filtered_valid;

  // Shift the delay lines on every input. They sit in the band path, so their gate takes the free
  // clock and joins the band's enable to the input valid; no gate drives another.
  logic history_clk;

  clock_gate history_gate (
    .clk         (free_clk),
    .enable      (band_on & u_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_i[0] <= u_i;
    history_q[0] <= u_q;
    for (int k = 1; k < 2 * K - 1; k++) begin
      history_i[k] <= history_i[k - 1];
      history_q[k] <= history_q[k - 1];
    end
  end

  // Filter the new input with the history
  always_comb begin
    taps_i[0] = u_i;
    taps_q[0] = u_q;
    for (int k = 1; k < 2 * K; k++) begin
      taps_i[k] = history_i[k - 1];
      taps_q[k] = history_q[k - 1];
    end
  end

  halfband_lane #(
    .K   (K),
    .COEF(HALFBAND_2_COEF)
  ) filter_i (
    .clk      (clk),
    .taps     (taps_i),
    .tag_in   (u_valid),
    .result   (filtered_i),
    .saturated(clamped_i),
    .tag_out  (filtered_valid)
  );

  halfband_lane #(
    .K   (K),
    .COEF(HALFBAND_2_COEF)
  ) filter_q (
    .clk      (clk),
    .taps     (taps_q),
    .tag_in   (u_valid),
    .result   (filtered_q),
    .saturated(clamped_q),
    .tag_out  ()
  );

  // Alternate pass-through and filtered samples
  // The pass-through sample leaves after the next input has shifted in, so it is taken one place deeper.
  always_ff @(posedge clk) begin
    if (filtered_valid) begin
      s_i <= filtered_i;
      s_q <= filtered_q;
    end else begin
      s_i <= history_i[K + 1];
      s_q <= history_q[K + 1];
    end
  end

  always_ff @(posedge clk) begin
    saturated <= filtered_valid && (clamped_i || clamped_q);
  end

endmodule
