// Mallorca-DUC top

module duc
  import duc_pkg::*;
(
  // Core clock and reset
  input  logic               clk,
  input  logic               rst_n,

  // Band inputs
  input  logic signed [15:0] band_a_i,
  input  logic signed [15:0] band_a_q,
  input  logic               band_a_valid,
  input  logic signed [15:0] band_b_i,
  input  logic signed [15:0] band_b_q,
  input  logic               band_b_valid,
  input  logic               frame_strobe,

  // DAC bus
  output logic [127:0]       dac_data,
  output logic               dac_valid,

  // Register port
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // Test
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [16:0]        scan_in,
  output logic [16:0]        scan_out
);

  // Core reset
  logic core_reset_n;
  logic rst;

  reset_sync core_reset_sync (
    .clk                  (clk),
    .test_mode            (test_mode),
    .reset_n              (rst_n),
    .synchronized_reset_n (core_reset_n)
  );

  reset_pipeline core_reset_pipeline (
    .clk                  (clk),
    .synchronized_reset_n (core_reset_n),
    .reset                (rst)
  );

  // Register port reset
  logic port_reset_n;
  logic reg_rst;

  reset_sync port_reset_sync (
    .clk                  (reg_clk),
    .test_mode            (test_mode),
    .reset_n              (reg_rst_n),
    .synchronized_reset_n (port_reset_n)
  );

  reset_pipeline port_reset_pipeline (
    .clk                  (reg_clk),
    .synchronized_reset_n (port_reset_n),
    .reset                (reg_rst)
  );

  // Format clear, both resets together
  logic port_reset_core;
  logic format_clear;

  sync_2ff port_reset_core_sync (
    .clk      (clk),
    .data_in  (reg_rst),
    .data_out (port_reset_core)
  );

  assign format_clear = rst & port_reset_core;

  // Input capture and slot counter
  logic [1:0]         phase;
  logic               slot_end;
  logic signed [15:0] x_a_i;
  logic signed [15:0] x_a_q;
  logic signed [15:0] x_b_i;
  logic signed [15:0] x_b_q;
  logic               strobe;
  logic               realign;
  logic               underrun_a;
  logic               underrun_b;
  logic               overrun_a;
  logic               overrun_b;
  logic [1:0]         band_enable;

  input_stage capture (
    .clk          (clk),
    .rst          (rst),
    .band_a_i     (band_a_i),
    .band_a_q     (band_a_q),
    .band_a_valid (band_a_valid),
    .band_b_i     (band_b_i),
    .band_b_q     (band_b_q),
    .band_b_valid (band_b_valid),
    .frame_strobe (frame_strobe),
    .band_enable  (band_enable),
    .phase        (phase),
    .slot_end     (slot_end),
    .x_a_i        (x_a_i),
    .x_a_q        (x_a_q),
    .x_b_i        (x_b_i),
    .x_b_q        (x_b_q),
    .strobe       (strobe),
    .realign      (realign),
    .underrun_a   (underrun_a),
    .underrun_b   (underrun_b),
    .overrun_a    (overrun_a),
    .overrun_b    (overrun_b)
  );

  // Register port bridge
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] acknowledge_read_data;

  reg_bridge bridge (
    .reg_clk               (reg_clk),
    .reg_rst               (reg_rst),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data)
  );

  // Core side of the handshake
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_busy;

  reg_core_port core_port (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data),
    .access_busy           (access_busy)
  );

  // Register file
  logic        window_request;
  logic        window_write;
  logic [12:0] window_address;
  logic [31:0] window_write_data;
  logic        window_done;
  logic [31:0] window_read_data;
  logic        window_busy;
  logic [2:0]  control;
  logic        dac_format;
  logic [23:0] control_word_a;
  logic [23:0] control_word_b;
  logic        set_index_write;
  logic [6:0]  set_index_data;
  logic        saturation_fir;
  logic        saturation_band;
  logic        saturation_out;
  logic        load_busy;
  logic        shadow_ready;
  logic        update_pending;
  logic [6:0]  active_set;

  reg_file registers (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .format_clear      (format_clear),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_busy       (access_busy),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .window_read_data  (window_read_data),
    .window_busy       (window_busy),
    .control           (control),
    .dac_format        (dac_format),
    .nco_word_a        (control_word_a),
    .nco_word_b        (control_word_b),
    .set_index_write   (set_index_write),
    .set_index_data    (set_index_data),
    .underrun_a        (underrun_a),
    .underrun_b        (underrun_b),
    .overrun_a         (overrun_a),
    .overrun_b         (overrun_b),
    .realign           (realign),
    .saturation_fir    (saturation_fir),
    .saturation_band   (saturation_band),
    .saturation_out    (saturation_out),
    .dac_live          (dac_valid),
    .load_busy         (load_busy),
    .shadow_ready      (shadow_ready),
    .update_pending    (update_pending),
    .active_set        (active_set)
  );

  // Coefficient memories and loader
  logic        shadow_write;
  logic        shadow_word;
  logic [47:0] shadow_data_aa;
  logic [47:0] shadow_data_ab;
  logic [47:0] shadow_data_ba;
  logic [47:0] shadow_data_bb;

  coef_loader loader (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .load_start        (set_index_write),
    .load_set          (set_index_data),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .window_read_data  (window_read_data),
    .window_busy       (window_busy),
    .shadow_write      (shadow_write),
    .shadow_word       (shadow_word),
    .shadow_data_aa    (shadow_data_aa),
    .shadow_data_ab    (shadow_data_ab),
    .shadow_data_ba    (shadow_data_ba),
    .shadow_data_bb    (shadow_data_bb),
    .load_busy         (load_busy),
    .shadow_ready      (shadow_ready)
  );

  // Updates, band enables, masks and mute
  logic        mask_a;
  logic        mask_b;
  logic        swap;
  logic        nco_apply;
  logic [23:0] nco_word_a;
  logic [23:0] nco_word_b;
  logic        nco_resync;
  logic        offset_binary;
  logic        mute;

  update_control updates (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .format_clear    (format_clear),
    .strobe          (strobe),
    .realign         (realign),
    .control_enable  (control[1:0]),
    .dac_format      (dac_format),
    .control_resync  (control[2]),
    .control_word_a  (control_word_a),
    .control_word_b  (control_word_b),
    .set_index_write (set_index_write),
    .set_index_data  (set_index_data),
    .shadow_ready    (shadow_ready),
    .band_enable     (band_enable),
    .offset_binary   (offset_binary),
    .mask_a          (mask_a),
    .mask_b          (mask_b),
    .swap            (swap),
    .nco_apply       (nco_apply),
    .nco_word_a      (nco_word_a),
    .nco_word_b      (nco_word_b),
    .nco_resync      (nco_resync),
    .active_set      (active_set),
    .update_pending  (update_pending),
    .mute            (mute)
  );

  // Coupled FIR
  logic signed [15:0] y_a_i;
  logic signed [15:0] y_a_q;
  logic signed [15:0] y_b_i;
  logic signed [15:0] y_b_q;
  logic               y_valid;
  logic               fir_a_saturated;
  logic               fir_b_saturated;
  logic               band_a_clk;
  logic               band_b_clk;

  coupled_fir fir (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .phase          (phase),
    .slot_end       (slot_end),
    .x_a_i          (x_a_i),
    .x_a_q          (x_a_q),
    .x_b_i          (x_b_i),
    .x_b_q          (x_b_q),
    .band_enable    (band_enable),
    .shadow_write   (shadow_write),
    .shadow_word    (shadow_word),
    .shadow_data_aa (shadow_data_aa),
    .shadow_data_ab (shadow_data_ab),
    .shadow_data_ba (shadow_data_ba),
    .shadow_data_bb (shadow_data_bb),
    .swap           (swap),
    .y_a_i          (y_a_i),
    .y_a_q          (y_a_q),
    .y_b_i          (y_b_i),
    .y_b_q          (y_b_q),
    .y_valid        (y_valid),
    .saturated_a    (fir_a_saturated),
    .saturated_b    (fir_b_saturated),
    .band_a_clk     (band_a_clk),
    .band_b_clk     (band_b_clk)
  );

  // Halfband 1
  logic signed [15:0] u_a_i;
  logic signed [15:0] u_a_q;
  logic signed [15:0] u_b_i;
  logic signed [15:0] u_b_q;
  logic               u_valid;
  logic               halfband_1_a_saturated;
  logic               halfband_1_b_saturated;

  halfband_shared halfband_1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .y_valid   (y_valid),
    .y_a_i     (y_a_i),
    .y_a_q     (y_a_q),
    .y_b_i     (y_b_i),
    .y_b_q     (y_b_q),
    .u_a_i     (u_a_i),
    .u_a_q     (u_a_q),
    .u_b_i     (u_b_i),
    .u_b_q     (u_b_q),
    .u_valid   (u_valid),
    .saturated_a (halfband_1_a_saturated),
    .saturated_b (halfband_1_b_saturated)
  );

  // Halfband 2, NCO and rotator of band A
  logic signed [15:0] s_a_i;
  logic signed [15:0] s_a_q;
  logic               halfband_2_a_saturated;
  logic [23:0]        phase_a;
  logic signed [15:0] rotated_a_i;
  logic signed [15:0] rotated_a_q;
  logic               rotator_a_saturated;

  halfband_2 halfband_2_a (
    .clk       (band_a_clk),
    .free_clk  (clk),
    .band_on   (band_enable[0] | rst),
    .scan_en   (scan_en),
    .u_valid   (u_valid),
    .u_i       (u_a_i),
    .u_q       (u_a_q),
    .s_i       (s_a_i),
    .s_q       (s_a_q),
    .saturated (halfband_2_a_saturated)
  );

  nco nco_a (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .apply      (nco_apply),
    .word       (nco_word_a),
    .resync     (nco_resync),
    .phase_word (phase_a)
  );

  cordic_rotator rotator_a (
    .clk        (band_a_clk),
    .in_i       (s_a_i),
    .in_q       (s_a_q),
    .phase_word (phase_a),
    .out_i      (rotated_a_i),
    .out_q      (rotated_a_q),
    .saturated  (rotator_a_saturated)
  );

  // Halfband 2, NCO and rotator of band B
  logic signed [15:0] s_b_i;
  logic signed [15:0] s_b_q;
  logic               halfband_2_b_saturated;
  logic [23:0]        phase_b;
  logic signed [15:0] rotated_b_i;
  logic signed [15:0] rotated_b_q;
  logic               rotator_b_saturated;

  halfband_2 halfband_2_b (
    .clk       (band_b_clk),
    .free_clk  (clk),
    .band_on   (band_enable[1] | rst),
    .scan_en   (scan_en),
    .u_valid   (u_valid),
    .u_i       (u_b_i),
    .u_q       (u_b_q),
    .s_i       (s_b_i),
    .s_q       (s_b_q),
    .saturated (halfband_2_b_saturated)
  );

  nco nco_b (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .apply      (nco_apply),
    .word       (nco_word_b),
    .resync     (nco_resync),
    .phase_word (phase_b)
  );

  cordic_rotator rotator_b (
    .clk        (band_b_clk),
    .in_i       (s_b_i),
    .in_q       (s_b_q),
    .phase_word (phase_b),
    .out_i      (rotated_b_i),
    .out_q      (rotated_b_q),
    .saturated  (rotator_b_saturated)
  );

  // Band sum
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic               sum_saturated;

  band_sum sum (
    .clk       (clk),
    .a_i       (rotated_a_i),
    .a_q       (rotated_a_q),
    .b_i       (rotated_b_i),
    .b_q       (rotated_b_q),
    .mask_a    (mask_a),
    .mask_b    (mask_b),
    .z_i       (sum_i),
    .z_q       (sum_q),
    .saturated (sum_saturated)
  );

  // Composite halfbands 3 and 4
  logic signed [15:0] composite_i [4];
  logic signed [15:0] composite_q [4];
  logic               composite_saturated;

  composite_halfband composite (
    .clk       (clk),
    .z_i       (sum_i),
    .z_q       (sum_q),
    .dac_i     (composite_i),
    .dac_q     (composite_q),
    .saturated (composite_saturated)
  );

  // DAC register
  dac_output dac (
    .clk           (clk),
    .rst           (rst),
    .mute          (mute),
    .offset_binary (offset_binary),
    .sample_i      (composite_i),
    .sample_q      (composite_q),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid)
  );

  // Count clamps of a band path only while its mask is on, because a stopped path holds stale samples
  assign saturation_fir = (mask_a & fir_a_saturated) | (mask_b & fir_b_saturated);
  assign saturation_band = (mask_a & (halfband_1_a_saturated | halfband_2_a_saturated | rotator_a_saturated))
                         | (mask_b & (halfband_1_b_saturated | halfband_2_b_saturated | rotator_b_saturated))
                         | sum_saturated;
  assign saturation_out = composite_saturated;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
