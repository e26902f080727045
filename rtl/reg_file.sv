// Control and status registers

module reg_file
  import duc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        format_clear,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_busy,
  output logic        window_request,
  output logic        window_write,
  output logic [12:0] window_address,
  output logic [31:0] window_write_data,
  input  logic        window_done,
  input  logic [31:0] window_read_data,
  input  logic        window_busy,
  output logic [2:0]  control,
  output logic        dac_format,
  output logic [23:0] nco_word_a,
  output logic [23:0] nco_word_b,
  output logic        set_index_write,
  output logic [6:0]  set_index_data,
  input  logic        underrun_a,
  input  logic        underrun_b,
  input  logic        overrun_a,
  input  logic        overrun_b,
  input  logic        realign,
  input  logic        saturation_fir,
  input  logic        saturation_band,
  input  logic        saturation_out,
  input  logic        dac_live,
  input  logic        load_busy,
  input  logic        shadow_ready,
  input  logic        update_pending,
  input  logic [6:0]  active_set
);

  // Word addresses
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CONTROL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_SET_INDEX = 14'h0003;
  localparam logic [13:0] WORD_NCO_A = 14'h0004;
  localparam logic [13:0] WORD_NCO_B = 14'h0005;

  logic [13:0] word;
  logic        window_select;
  logic        register_access;
  logic        register_write;
  logic [6:0]  set_index;
  logic [7:0]  flags;
  logic [7:0]  flag_events;
  logic [7:0]  flag_clear;
  logic [31:0] status;
  logic [31:0] register_read_data;

  assign word = access_address[15:2];
  assign window_select = access_address[15:13] == 3'b001;

  // Window requests
  assign window_request = access_request & window_select;
  assign window_write = access_write;
  assign window_address = access_address[12:0];
  assign window_write_data = access_write_data;
  assign access_busy = window_busy;

  // Register accesses complete in the cycle they are requested
  assign register_access = access_request & ~window_select;
  assign register_write = register_access & access_write;
  assign access_done = register_access | window_done;
  assign access_read_data = window_done ? window_read_data : register_read_data;

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= '0;
      set_index <= '0;
    end else if (register_write) begin
      case (word)
        WORD_CONTROL: control <= access_write_data[2:0];
        WORD_SET_INDEX: set_index <= access_write_data[6:0];
        default: ;
      endcase
    end
  end

  // NCO words, each behind a gate that opens on its write or on the reset, which clears it
  logic nco_a_clk;
  logic nco_b_clk;

  clock_gate nco_a_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_NCO_A))),
    .test_enable (scan_en),
    .gated_clk   (nco_a_clk)
  );

  clock_gate nco_b_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_NCO_B))),
    .test_enable (scan_en),
    .gated_clk   (nco_b_clk)
  );

  always_ff @(posedge nco_a_clk) begin
    if (rst)
      nco_word_a <= '0;
    else
      nco_word_a <= access_write_data[23:0];
  end

  always_ff @(posedge nco_b_clk) begin
    if (rst)
      nco_word_b <= '0;
    else
      nco_word_b <= access_write_data[23:0];
  end

  // Converter format bit, cleared only while both resets are asserted so that a core reset alone keeps the code
  always_ff @(posedge clk) begin
    if (format_clear)
      dac_format <= 1'b0;
    else if (register_write && word == WORD_CONTROL)
      dac_format <= access_write_data[3];
  end

  assign set_index_write = register_write & (word == WORD_SET_INDEX);
  assign set_index_data = access_write_data[6:0];

  // Sticky flags, an event in the cycle of a clear keeps its flag set
  assign flag_events = {
    saturation_out & dac_live,
    saturation_band & dac_live,
    saturation_fir & dac_live,
    realign,
    overrun_b,
    overrun_a,
    underrun_b,
    underrun_a
  };
  assign flag_clear = (register_write && word == WORD_STATUS) ? access_write_data[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (rst)
      flags <= '0;
    else
      flags <= (flags & ~flag_clear) | flag_events;
  end

  assign status = {9'd0, active_set, 5'd0, update_pending, shadow_ready, load_busy, flags};

  // Read multiplexer
  always_comb begin
    case (word)
      WORD_ID: register_read_data = ID_VALUE;
      WORD_CONTROL: register_read_data = {28'd0, dac_format, control};
      WORD_STATUS: register_read_data = status;
      WORD_SET_INDEX: register_read_data = {25'd0, set_index};
      WORD_NCO_A: register_read_data = {8'd0, nco_word_a};
      WORD_NCO_B: register_read_data = {8'd0, nco_word_b};
      default: register_read_data = '0;
    endcase
  end

endmodule
