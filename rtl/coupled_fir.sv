// Coupled FIR

module coupled_fir (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [1:0]         phase,
  input  logic               slot_end,
  input  logic signed [15:0] x_a_i,
  input  logic signed [15:0] x_a_q,
  input  logic signed [15:0] x_b_i,
  input  logic signed [15:0] x_b_q,
  input  logic [1:0]         band_enable,
  input  logic               shadow_write,
  input  logic               shadow_word,
  input  logic [47:0]        shadow_data_aa,
  input  logic [47:0]        shadow_data_ab,
  input  logic [47:0]        shadow_data_ba,
  input  logic [47:0]        shadow_data_bb,
  input  logic               swap,
  output logic signed [15:0] y_a_i,
  output logic signed [15:0] y_a_q,
  output logic signed [15:0] y_b_i,
  output logic signed [15:0] y_b_q,
  output logic               y_valid,
  output logic               saturated_a,
  output logic               saturated_b,
  output logic               band_a_clk,
  output logic               band_b_clk
);

  logic [3:0][15:0] history_a_i;
  logic [3:0][15:0] history_a_q;
  logic [3:0][15:0] history_b_i;
  logic [3:0][15:0] history_b_q;

  // Shift the sample history at the slot boundary, each band's behind a gate that opens on the slot end
  logic history_a_clk;
  logic history_b_clk;

  clock_gate history_a_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (history_a_clk)
  );

  clock_gate history_b_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (history_b_clk)
  );

  always_ff @(posedge history_a_clk) begin
    history_a_i <= {history_a_i[2:0], x_a_i};
    history_a_q <= {history_a_q[2:0], x_a_q};
  end

  always_ff @(posedge history_b_clk) begin
    history_b_i <= {history_b_i[2:0], x_b_i};
    history_b_q <= {history_b_q[2:0], x_b_q};
  end

  logic signed [30:0] sum_aa_i;
  logic signed [30:0] sum_aa_q;
  logic signed [30:0] sum_ab_i;
  logic signed [30:0] sum_ab_q;
  logic signed [30:0] sum_ba_i;
  logic signed [30:0] sum_ba_q;
  logic signed [30:0] sum_bb_i;
  logic signed [30:0] sum_bb_q;

  // Sub-filters
  fir_subfilter #(
    .CROSS (1'b0)
  ) subfilter_aa (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .shadow_write (shadow_write),
    .shadow_word  (shadow_word),
    .shadow_data  (shadow_data_aa),
    .swap         (swap),
    .history_i    (history_a_i),
    .history_q    (history_a_q),
    .sum_i        (sum_aa_i),
    .sum_q        (sum_aa_q)
  );

  fir_subfilter #(
    .CROSS (1'b1)
  ) subfilter_ab (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .shadow_write (shadow_write),
    .shadow_word  (shadow_word),
    .shadow_data  (shadow_data_ab),
    .swap         (swap),
    .history_i    (history_b_i),
    .history_q    (history_b_q),
    .sum_i        (sum_ab_i),
    .sum_q        (sum_ab_q)
  );

  fir_subfilter #(
    .CROSS (1'b1)
  ) subfilter_ba (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .shadow_write (shadow_write),
    .shadow_word  (shadow_word),
    .shadow_data  (shadow_data_ba),
    .swap         (swap),
    .history_i    (history_a_i),
    .history_q    (history_a_q),
    .sum_i        (sum_ba_i),
    .sum_q        (sum_ba_q)
  );

  fir_subfilter #(
    .CROSS (1'b0)
  ) subfilter_bb (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .shadow_write (shadow_write),
    .shadow_word  (shadow_word),
    .shadow_data  (shadow_data_bb),
    .swap         (swap),
    .history_i    (history_b_i),
    .history_q    (history_b_q),
    .sum_i        (sum_bb_i),
    .sum_q        (sum_bb_q)
  );

  logic [5:0] last_stages;

  // Follow the last tap of each slot down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      last_stages <= '0;
    end else begin
      last_stages <= {last_stages[4:0], slot_end};
    end
  end

  logic signed [31:0] band_a_i;
  logic signed [31:0] band_a_q;
  logic signed [31:0] band_b_i;
  logic signed [31:0] band_b_q;

  // Add the direct and cross sums
  always_ff @(posedge clk) begin
    band_a_i <= sum_aa_i + sum_ab_i;
    band_a_q <= sum_aa_q + sum_ab_q;
    band_b_i <= sum_bb_i + sum_ba_i;
    band_b_q <= sum_bb_q + sum_ba_q;
  end

  logic signed [15:0] rounded_a_i;
  logic signed [15:0] rounded_a_q;
  logic signed [15:0] rounded_b_i;
  logic signed [15:0] rounded_b_q;
  logic               clamped_a_i;
  logic               clamped_a_q;
  logic               clamped_b_i;
  logic               clamped_b_q;

  // Requantize the band outputs
  fir_round round_a_i (
    .value   (band_a_i),
    .result  (rounded_a_i),
    .clamped (clamped_a_i)
  );

  fir_round round_a_q (
    .value   (band_a_q),
    .result  (rounded_a_q),
    .clamped (clamped_a_q)
  );

  fir_round round_b_i (
    .value   (band_b_i),
    .result  (rounded_b_i),
    .clamped (clamped_b_i)
  );

  fir_round round_b_q (
    .value   (band_b_q),
    .result  (rounded_b_q),
    .clamped (clamped_b_q)
  );

  // Band path clock gates
  clock_gate band_a_gate (
    .clk         (clk),
    .enable      (band_enable[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (band_a_clk)
  );

  clock_gate band_b_gate (
    .clk         (clk),
    .enable      (band_enable[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (band_b_clk)
  );

  // Hold each output pair for the whole slot. The outputs sit in the band paths, so each takes a gate
  // of its own from the free clock, whose enable joins the band's enable to the slot's last tap; no
  // gate drives another.
  logic output_a_clk;
  logic output_b_clk;

  clock_gate output_a_gate (
    .clk         (clk),
    .enable      ((band_enable[0] | rst) & last_stages[5]),
    .test_enable (scan_en),
    .gated_clk   (output_a_clk)
  );

  clock_gate output_b_gate (
    .clk         (clk),
    .enable      ((band_enable[1] | rst) & last_stages[5]),
    .test_enable (scan_en),
    .gated_clk   (output_b_clk)
  );

  always_ff @(posedge output_a_clk) begin
    y_a_i <= rounded_a_i;
    y_a_q <= rounded_a_q;
  end

  always_ff @(posedge output_b_clk) begin
    y_b_i <= rounded_b_i;
    y_b_q <= rounded_b_q;
  end

  logic clamped_a;
  logic clamped_b;

  // Report clamps of the enabled bands only, because a stopped band keeps its old output
  assign clamped_a = band_enable[0] & (clamped_a_i | clamped_a_q);
  assign clamped_b = band_enable[1] & (clamped_b_i | clamped_b_q);

  // Flag the new output
  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
      saturated_a <= 1'b0;
      saturated_b <= 1'b0;
    end else begin
      y_valid <= last_stages[5];
      saturated_a <= last_stages[5] & clamped_a;
      saturated_b <= last_stages[5] & clamped_b;
    end
  end

endmodule
