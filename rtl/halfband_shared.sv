// Halfband 1

module halfband_shared
  import duc_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               y_valid,
  input  logic signed [15:0] y_a_i,
  input  logic signed [15:0] y_a_q,
  input  logic signed [15:0] y_b_i,
  input  logic signed [15:0] y_b_q,
  output logic signed [15:0] u_a_i,
  output logic signed [15:0] u_a_q,
  output logic signed [15:0] u_b_i,
  output logic signed [15:0] u_b_q,
  output logic               u_valid,
  output logic               saturated_a,
  output logic               saturated_b
);

  localparam int K = HALFBAND_1_UNIQUE;
  localparam int LANES = 4;

  // Real lanes in the order A-I, A-Q, B-I, B-Q
  logic signed [15:0] sample [LANES];
  logic signed [15:0] history [LANES][2 * K - 1];
  logic [3:1]         slot_cycle;
  logic [1:0]         select;
  logic signed [15:0] taps [2 * K];
  logic signed [15:0] filtered;
  logic               clamped;
  logic [1:0]         filtered_lane;
  logic signed [15:0] held [LANES - 1];
  logic               held_clamp [LANES - 1];

  assign sample[0] = y_a_i;
  assign sample[1] = y_a_q;
  assign sample[2] = y_b_i;
  assign sample[3] = y_b_q;

  // Count the cycles of the slot from the valid
  always_ff @(posedge clk) begin
    slot_cycle <= {slot_cycle[2:1], y_valid};
  end

  assign select = {slot_cycle[2] | slot_cycle[3], slot_cycle[1] | slot_cycle[3]};

  // Shift the delay lines after the last lane has read the new sample, each lane's behind a gate
  logic [LANES-1:0]   history_clk;
  logic [LANES-2:0]   held_clk;
  logic               output_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_history
    clock_gate history_gate (
      .clk         (clk),
      .enable      (slot_cycle[3]),
      .test_enable (scan_en),
      .gated_clk   (history_clk[lane])
    );

    logic signed [15:0] line [2 * K - 1];

    always_ff @(posedge history_clk[lane]) begin
      line[0] <= sample[lane];
      for (int k = 1; k < 2 * K - 1; k++) begin
        line[k] <= line[k - 1];
      end
    end

    assign history[lane] = line;
  end

  // Select one real lane a cycle
  always_comb begin
    taps[0] = sample[select];
    for (int k = 1; k < 2 * K; k++) begin
      taps[k] = history[select][k - 1];
    end
  end

  halfband_lane #(
    .K        (K),
    .COEF     (HALFBAND_1_COEF),
    .TAG_WIDTH(2)
  ) filter (
    .clk      (clk),
    .taps     (taps),
    .tag_in   (select),
    .result   (filtered),
    .saturated(clamped),
    .tag_out  (filtered_lane)
  );

  // Hold the first three filtered lanes until the fourth is done, each behind a gate on its lane
  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_held
    clock_gate held_gate (
      .clk         (clk),
      .enable      (filtered_lane == 2'(lane)),
      .test_enable (scan_en),
      .gated_clk   (held_clk[lane])
    );

    logic signed [15:0] value;
    logic               value_clamp;

    always_ff @(posedge held_clk[lane]) begin
      value <= filtered;
      value_clamp <= clamped;
    end

    assign held[lane] = value;
    assign held_clamp[lane] = value_clamp;
  end

  // Issue the pass-through sample two cycles ahead of the filtered one, behind a gate that opens on
  // lanes 1 and 3
  clock_gate output_gate (
    .clk         (clk),
    .enable      (filtered_lane[0]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!filtered_lane[1]) begin
      u_a_i <= history[0][K];
      u_a_q <= history[1][K];
      u_b_i <= history[2][K];
      u_b_q <= history[3][K];
    end else begin
      u_a_i <= held[0];
      u_a_q <= held[1];
      u_b_i <= held[2];
      u_b_q <= filtered;
    end
  end

  always_ff @(posedge clk) begin
    u_valid <= filtered_lane[0];
    saturated_a <= filtered_lane == 3 && (held_clamp[0] || held_clamp[1]);
    saturated_b <= filtered_lane == 3 && (held_clamp[2] || clamped);
  end

endmodule
