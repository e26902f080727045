// Composite halfbands 3 and 4

module composite_halfband
  import duc_pkg::*;
  import halfband_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  output logic signed [15:0] dac_i [4],
  output logic signed [15:0] dac_q [4],
  output logic               saturated
);

  localparam int K = COMPOSITE_UNIQUE;
  localparam int LANE_LATENCY = halfband_lane_latency(K);

  // Cover the taps and the pass-through samples that meet the filtered ones
  localparam int Z_LENGTH = 2 * K - 1 > K + LANE_LATENCY ? 2 * K - 1 : K + LANE_LATENCY;
  localparam int W_LENGTH = 2 * K - 1 > K + 2 * LANE_LATENCY ? 2 * K - 1 : K + 2 * LANE_LATENCY;

  typedef coef_t composite_table_t [K];

  function automatic composite_table_t composite_table();
    composite_table_t coefficients;
    for (int j = 0; j < K; j++) begin
      coefficients[j] = composite_coef(j);
    end
    return coefficients;
  endfunction

  localparam composite_table_t COEF = composite_table();

  logic signed [15:0] z [2];
  logic signed [15:0] dac [2][4];
  logic               clamped [2][3];

  assign z[0] = z_i;
  assign z[1] = z_q;

  // Parts I and Q
  for (genvar part = 0; part < 2; part++) begin : path
    logic signed [15:0] z_history [Z_LENGTH];
    logic signed [15:0] z_taps [2 * K];
    logic signed [15:0] w_even;
    logic signed [15:0] w_odd;
    logic signed [15:0] w_history [W_LENGTH];
    logic signed [15:0] w_sequence [W_LENGTH + 2];
    logic signed [15:0] even_taps [2 * K];
    logic signed [15:0] odd_taps [2 * K];

    // Delay the band sum
    always_ff @(posedge clk) begin
      z_history[0] <= z[part];
      for (int k = 1; k < Z_LENGTH; k++) begin
        z_history[k] <= z_history[k - 1];
      end
    end

    always_comb begin
      z_taps[0] = z[part];
      for (int k = 1; k < 2 * K; k++) begin
        z_taps[k] = z_history[k - 1];
      end
    end

    // Halfband 3
    halfband_lane #(
      .K   (K),
      .COEF(COEF)
    ) filter_3 (
      .clk      (clk),
      .taps     (z_taps),
      .tag_in   (1'b0),
      .result   (w_odd),
      .saturated(clamped[part][0]),
      .tag_out  ()
    );

    assign w_even = z_history[K + LANE_LATENCY - 1];

    // Delay the halfband 3 pairs, newest sample first
    always_ff @(posedge clk) begin
      w_history[0] <= w_odd;
      w_history[1] <= w_even;
      for (int k = 2; k < W_LENGTH; k++) begin
        w_history[k] <= w_history[k - 2];
      end
    end

    always_comb begin
      w_sequence[0] = w_odd;
      w_sequence[1] = w_even;
      for (int k = 2; k < W_LENGTH + 2; k++) begin
        w_sequence[k] = w_history[k - 2];
      end
    end

    always_comb begin
      for (int k = 0; k < 2 * K; k++) begin
        even_taps[k] = w_sequence[k + 1];
        odd_taps[k] = w_sequence[k];
      end
    end

    // Halfband 4
    halfband_lane #(
      .K   (K),
      .COEF(COEF)
    ) filter_4_even (
      .clk      (clk),
      .taps     (even_taps),
      .tag_in   (1'b0),
      .result   (dac[part][1]),
      .saturated(clamped[part][1]),
      .tag_out  ()
    );

    halfband_lane #(
      .K   (K),
      .COEF(COEF)
    ) filter_4_odd (
      .clk      (clk),
      .taps     (odd_taps),
      .tag_in   (1'b0),
      .result   (dac[part][3]),
      .saturated(clamped[part][2]),
      .tag_out  ()
    );

    assign dac[part][0] = w_history[K + 2 * LANE_LATENCY - 1];
    assign dac[part][2] = w_history[K + 2 * LANE_LATENCY - 2];
  end

  assign dac_i = dac[0];
  assign dac_q = dac[1];

  // Flag a clamp held in any lane
  always_comb begin
    saturated = 1'b0;
    for (int part = 0; part < 2; part++) begin
      for (int lane = 0; lane < 3; lane++) begin
        saturated |= clamped[part][lane];
      end
    end
  end

endmodule
