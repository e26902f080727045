// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int HALF_PERIOD_PS = 5000;
  localparam int MARGIN = 80;
  localparam int WALK_END = 32;
  localparam int ALTERNATE_END = 64;
  localparam int MAX_REPORTS = 20;

  logic               clk = 1'b0;
  logic               reg_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [127:0]       dac_data;
  logic               dac_valid;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  logic [31:0]        chain_table [CHAINS];
  int                 length [CHAINS];
  logic               inverting [CHAINS];
  int                 compared [CHAINS];
  int                 mismatches [CHAINS];
  int                 longest = 0;
  int                 failures = 0;
  string              table_path;

  // Hold shift mode with both resets released, since the scan flops have none
  duc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .band_a_i     (16'd0),
    .band_a_q     (16'd0),
    .band_a_valid (1'b0),
    .band_b_i     (16'd0),
    .band_b_q     (16'd0),
    .band_b_valid (1'b0),
    .frame_strobe (1'b0),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both clocks at 100 MHz with the same edges
  always #(HALF_PERIOD_PS) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // Walk a one, at its own place for each chain, then alternate
  function automatic logic pattern(input int chain, input int position);
    if (position < WALK_END)
      return position == chain + 1;
    if (position < ALTERNATE_END)
      return position[0];
    return 1'b0;
  endfunction

  initial begin
    int cycles;

    // Read the chain lengths and parities
    if (!$value$plusargs("chains=%s", table_path))
      table_path = "chains.hex";
    $readmemh(table_path, chain_table);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_table[k]) || chain_table[k][15:0] == 0)
        $fatal(1, "scan shift: no entry for chain %0d in %s", k, table_path);
      length[k] = chain_table[k][15:0];
      inverting[k] = chain_table[k][16];
      compared[k] = 0;
      mismatches[k] = 0;
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + MARGIN;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift and compare each chain against its pattern, delayed by its length
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern(k, 0);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = pattern(k, cycle - length[k]) ^ inverting[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            failures++;
            if (failures <= MAX_REPORTS)
              $display("scan shift: chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       k, cycle, scan_out[k], expected, cycle - length[k]);
          end
        end
        scan_in[k] = pattern(k, cycle);
      end
      if (cycle % 256 == 0)
        $display("scan shift: %0d of %0d shift cycles", cycle, cycles);
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++)
      $display("scan shift: chain %0d, %0d flops, %sinverting, %0d bits compared, %0d mismatches",
               k, length[k], inverting[k] ? "" : "not ", compared[k], mismatches[k]);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("scan shift: %0d mismatches", failures);
    $finish;
  end

endmodule
