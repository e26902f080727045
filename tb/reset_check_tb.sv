// Four-state reset check

`timescale 1ps/1ps

module reset_check_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               reg_clk = 1'b0;
  logic               reg_rst_n = 1'b0;
  logic signed [15:0] band_a_i = '0;
  logic signed [15:0] band_a_q = '0;
  logic               band_a_valid = 1'b0;
  logic signed [15:0] band_b_i = '0;
  logic signed [15:0] band_b_q = '0;
  logic               band_b_valid = 1'b0;
  logic               frame_strobe = 1'b0;
  logic               reg_req = 1'b0;
  logic               reg_we = 1'b0;
  logic [15:0]        reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic [16:0]        scan_in = '0;
  logic [127:0]       dac_data;
  logic               dac_valid;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [16:0]        scan_out;
  int                 unknown_count = 0;
  int                 checked_cycles = 0;

  duc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .band_a_i     (band_a_i),
    .band_a_q     (band_a_q),
    .band_a_valid (band_a_valid),
    .band_b_i     (band_b_i),
    .band_b_q     (band_b_q),
    .band_b_valid (band_b_valid),
    .frame_strobe (frame_strobe),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #444 clk = ~clk;

  initial begin
    #111;
    forever #3333 reg_clk = ~reg_clk;
  end

  // Check the control outputs in every core cycle once both resets have acted
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({dac_valid, reg_ack, reg_rdata, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("reset check: unknown control output at %0t ps: dac_valid %b reg_ack %b reg_rdata %h",
                   $time, dac_valid, reg_ack, reg_rdata);
      end
    end
  end

  // Read one register through the port
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    data = reg_rdata;
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  logic [31:0] identification;

  initial begin
    $display("reset check: both resets asserted");
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset check: both resets released");
    repeat (8) @(posedge clk);
    checking = 1'b1;

    // Read the identification register after reset
    read_register(16'h0000, identification);
    if (identification !== 32'h4D44_0100) begin
      unknown_count++;
      $display("reset check: ID read %h", identification);
    end

    // Run past the fill time of the DAC mute
    repeat (300) @(posedge clk);
    if ($isunknown(dac_data)) begin
      unknown_count++;
      $display("reset check: dac_data unknown after the fill time");
    end

    $display("reset check: %0d cycles checked, %0d unknown", checked_cycles, unknown_count);
    if (unknown_count == 0)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL");
    $finish;
  end

endmodule
