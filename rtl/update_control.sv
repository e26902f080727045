// Update, band enable and mute control

module update_control
  import duc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        format_clear,
  input  logic        strobe,
  input  logic        realign,
  input  logic [1:0]  control_enable,
  input  logic        dac_format,
  input  logic        control_resync,
  input  logic [23:0] control_word_a,
  input  logic [23:0] control_word_b,
  input  logic        set_index_write,
  input  logic [6:0]  set_index_data,
  input  logic        shadow_ready,
  output logic [1:0]  band_enable,
  output logic        offset_binary,
  output logic        mask_a,
  output logic        mask_b,
  output logic        swap,
  output logic        nco_apply,
  output logic [23:0] nco_word_a,
  output logic [23:0] nco_word_b,
  output logic        nco_resync,
  output logic [6:0]  active_set,
  output logic        update_pending,
  output logic        mute
);

  localparam int FILL_WIDTH = $clog2(BAND_FILL_CYCLES + 1);
  localparam int MUTE_WIDTH = $clog2(FILL_CYCLES + 1);

  logic                  armed;
  logic [6:0]            armed_set;
  logic [23:0]           armed_word_a;
  logic [23:0]           armed_word_b;
  logic                  armed_resync;
  logic                  apply_pending;
  logic [FILL_WIDTH-1:0] fill_count [2];
  logic [1:0]            mask;
  logic [MUTE_WIDTH-1:0] mute_count;

  // Effective band enables
  always_ff @(posedge clk) begin
    if (rst)
      band_enable <= 2'b00;
    else if (strobe)
      band_enable <= control_enable;
  end

  // Converter format in effect, loaded with the band enables
  always_ff @(posedge clk) begin
    if (format_clear)
      offset_binary <= 1'b0;
    else if (strobe)
      offset_binary <= dac_format;
  end

  // Armed update
  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (set_index_write)
      armed <= 1'b1;
    else if (swap)
      armed <= 1'b0;
  end

  // The armed set and words, behind a gate that opens on the set-index write or on the reset
  logic armed_clk;

  clock_gate armed_gate (
    .clk         (clk),
    .enable      (rst | set_index_write),
    .test_enable (scan_en),
    .gated_clk   (armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    if (rst) begin
      armed_set <= '0;
      armed_word_a <= '0;
      armed_word_b <= '0;
      armed_resync <= 1'b0;
    end else begin
      armed_set <= set_index_data;
      armed_word_a <= control_word_a;
      armed_word_b <= control_word_b;
      armed_resync <= control_resync;
    end
  end

  assign update_pending = armed;
  assign swap = strobe & armed & shadow_ready & ~apply_pending;

  // Active set, NCO words and resync, behind a gate that opens on the swap or on the reset
  logic swap_clk;

  clock_gate swap_gate (
    .clk         (clk),
    .enable      (rst | swap),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (rst) begin
      active_set <= '0;
      nco_word_a <= '0;
      nco_word_b <= '0;
      nco_resync <= 1'b0;
    end else begin
      active_set <= armed_set;
      nco_word_a <= armed_word_a;
      nco_word_b <= armed_word_b;
      nco_resync <= armed_resync;
    end
  end

  // NCO apply, NCO_LATENCY cycles after the swap
  localparam int COUNT_WIDTH = $clog2(NCO_LATENCY + 1);

  logic [COUNT_WIDTH-1:0] apply_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_pending <= 1'b0;
      apply_count <= '0;
    end else if (swap) begin
      apply_pending <= 1'b1;
      apply_count <= COUNT_WIDTH'(NCO_LATENCY - 1);
    end else if (apply_count == '0) begin
      apply_pending <= 1'b0;
    end else begin
      apply_count <= apply_count - 1'b1;
    end
  end

  assign nco_apply = apply_pending & (apply_count == '0);

  // Band sum masks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || !band_enable[b])
        fill_count[b] <= '0;
      else if (fill_count[b] != FILL_WIDTH'(BAND_FILL_CYCLES))
        fill_count[b] <= fill_count[b] + 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++)
      mask[b] = band_enable[b] & (fill_count[b] == FILL_WIDTH'(BAND_FILL_CYCLES));
  end

  assign mask_a = mask[0];
  assign mask_b = mask[1];

  // DAC mute, counted one cycle longer after reset because reset ends in phase 3
  always_ff @(posedge clk) begin
    if (rst)
      mute_count <= MUTE_WIDTH'(FILL_CYCLES);
    else if (realign)
      mute_count <= MUTE_WIDTH'(FILL_CYCLES - 1);
    else if (mute_count != '0)
      mute_count <= mute_count - 1'b1;
  end

  assign mute = rst | realign | (mute_count != '0);

endmodule
