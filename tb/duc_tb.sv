// Mallorca-DUC testbench

`timescale 1ps/1ps

module duc_tb;

  localparam int MAX_CYCLES = 32768;
  localparam int MAX_OPERATIONS = 2048;
  localparam int MAX_ERRORS = 10;
  localparam int PROGRESS_CYCLES = 4096;

  // Register port reset, in reg_clk edges after reg_rst_n falls and rises
  localparam int PORT_RESET_TAKES = 3;
  localparam int PORT_RESET_LEAVES = 5;
  localparam int TEST_MODE_RESET_LEAVES = 3;

  // Register operation kinds
  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE_ABANDONED = 4'd2;
  localparam logic [3:0] OP_READ_ABANDONED = 4'd3;
  localparam logic [3:0] OP_PORT_RESET = 4'd4;
  localparam logic [3:0] OP_PORT_RESET_HELD = 4'd5;
  localparam logic [3:0] OP_RELEASE = 4'd6;

  // Header words
  localparam int HEADER_CYCLES = 0;
  localparam int HEADER_OPERATIONS = 1;
  localparam int HEADER_CLOCK_HALF_PS = 2;
  localparam int HEADER_REG_HALF_PS = 3;
  localparam int HEADER_REG_FIRST_PS = 4;
  localparam int HEADER_MEASURE_START = 5;
  localparam int HEADER_MEASURE_END = 6;
  localparam int HEADER_TEST_MODE = 7;

  // Vectors
  logic [31:0] header [8];
  logic [67:0] stimulus [MAX_CYCLES];
  logic [131:0] expected [MAX_CYCLES];
  logic [155:0] operations [MAX_OPERATIONS];

  // Core side
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic band_a_valid = 1'b0;
  logic [15:0] band_a_i = '0;
  logic [15:0] band_a_q = '0;
  logic band_b_valid = 1'b0;
  logic [15:0] band_b_i = '0;
  logic [15:0] band_b_q = '0;
  logic frame_strobe = 1'b0;
  logic [127:0] dac_data;
  logic dac_valid;

  // Register port
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  duc dut (
    .clk(clk),
    .rst_n(rst_n),
    .band_a_valid(band_a_valid),
    .band_a_i(band_a_i),
    .band_a_q(band_a_q),
    .band_b_valid(band_b_valid),
    .band_b_i(band_b_i),
    .band_b_q(band_b_q),
    .frame_strobe(frame_strobe),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int cycle_count;
  int operation_count;
  int clock_half_ps;
  int measure_start;
  int measure_end;
  bit running = 1'b0;

  int errors = 0;
  int cycle = 0;
  int compared_cycles = 0;
  int live_cycles = 0;
  int measured_dac_cycles = 0;
  int measured_band_samples = 0;

  int reg_cycle = 0;
  int next_operation = 0;
  int active_operation = -1;
  bit active_abandoned = 1'b0;
  int completed_operations = 0;
  int last_ack_cycle = -1;
  int port_reset_start = 0;
  int port_reset_end = 0;
  int port_reset_leaves = PORT_RESET_LEAVES;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors at cycle %0d", errors, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic apply_stimulus(input int index);
    logic [67:0] line;
    line = stimulus[index];
    if (index > 0 && line[67] != stimulus[index - 1][67])
      $display("cycle %0d: rst_n %s", index, line[67] ? "released" : "asserted");
    rst_n <= line[67];
    frame_strobe <= line[66];
    band_a_valid <= line[65];
    band_b_valid <= line[64];
    band_a_i <= line[63:48];
    band_a_q <= line[47:32];
    band_b_i <= line[31:16];
    band_b_q <= line[15:0];
  endtask

  function automatic string sample_text(input logic [127:0] data, input int k);
    return $sformatf("(%0d, %0d)", $signed(data[32 * k +: 16]), $signed(data[32 * k + 16 +: 16]));
  endfunction

  // Compare the DAC bus of one cycle
  task automatic check_dac(input int index);
    logic [131:0] line;
    int sample;
    line = expected[index];
    if (!line[129])
      return;
    compared_cycles++;
    if (line[128])
      live_cycles++;
    if (dac_valid !== line[128])
      fail($sformatf("cycle %0d: dac_valid expected %0b, got %0b", index, line[128], dac_valid));
    else if (dac_data !== line[127:0]) begin
      sample = 0;
      while (sample < 3 && dac_data[32 * sample +: 32] === line[32 * sample +: 32])
        sample++;
      fail($sformatf("cycle %0d: dac_data sample %0d expected %s, got %s (bus expected %032h, got %032h)",
                     index, sample, sample_text(line[127:0], sample), sample_text(dac_data, sample),
                     line[127:0], dac_data));
    end
  endtask

  // Measure the sustained rates
  task automatic measure(input int index);
    logic [67:0] line;
    if (index < measure_start || index >= measure_end)
      return;
    line = stimulus[index];
    if (dac_valid === 1'b1)
      measured_dac_cycles++;
    measured_band_samples += int'(line[65]) + int'(line[64]);
  endtask

  task automatic finish_run();
    real window;
    if (active_operation >= 0 && !active_abandoned)
      fail($sformatf("register access %0d never acknowledged", active_operation));
    if (next_operation < operation_count)
      fail($sformatf("%0d of %0d register operations not started", operation_count - next_operation, operation_count));
    $display("%0d cycles, %0d compared, %0d with the DAC bus live, %0d register accesses completed",
             cycle_count, compared_cycles, live_cycles, completed_operations);
    $display("FIGURE cycles %0d", cycle_count);
    if (measure_end > measure_start) begin
      window = real'(measure_end - measure_start);
      $display("FIGURE dac_samples_per_cycle %.4f", 4.0 * real'(measured_dac_cycles) / window);
      $display("FIGURE band_samples_per_cycle %.4f", real'(measured_band_samples) / window);
    end
    if (errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Core clock side
  always @(negedge clk) begin
    if (running) begin
      check_dac(cycle);
      measure(cycle);
      cycle++;
      if (cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d: %0d register accesses completed, %0d errors", cycle, completed_operations, errors);
      if (cycle >= cycle_count)
        finish_run();
      else
        apply_stimulus(cycle);
    end
  end

  function automatic bit in_port_reset(input int index);
    return index >= port_reset_start && index <= port_reset_end + port_reset_leaves;
  endfunction

  // Check what the port returned in the last cycle
  task automatic check_port(input int index);
    logic [155:0] operation;
    logic [31:0] mask;
    logic [31:0] wanted;

    // skip the cycles in which the bridge may still finish an access under reset
    if (in_port_reset(index) && index <= port_reset_start + PORT_RESET_TAKES)
      return;
    if (in_port_reset(index)) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg cycle %0d: reg_ack high while the register port is in reset", index));
      return;
    end

    if (reg_ack !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg cycle %0d: reg_ack is %b", index, reg_ack));
      if (reg_rdata !== '0)
        fail($sformatf("reg cycle %0d: reg_rdata %08h outside an acknowledge", index, reg_rdata));
      return;
    end
    if (active_operation < 0) begin
      fail($sformatf("reg cycle %0d: reg_ack with no request", index));
      return;
    end

    operation = operations[active_operation];
    mask = operation[47:16];
    wanted = operation[79:48];
    if (operation[131:128] == OP_READ && (reg_rdata & mask) !== (wanted & mask))
      fail($sformatf("reg cycle %0d: read of %04h expected %08h (mask %08h), got %08h",
                     index, operation[127:112], wanted, mask, reg_rdata));
    reg_req <= 1'b0;
    active_operation = -1;
    completed_operations++;
    last_ack_cycle = index;
  endtask

  // Start the operation planned for this cycle
  task automatic start_operation(input int index);
    logic [155:0] operation;
    logic [3:0] kind;
    if (next_operation >= operation_count || int'(operations[next_operation][155:132]) != index)
      return;
    operation = operations[next_operation];
    kind = operation[131:128];
    if (active_operation >= 0 && !active_abandoned && kind != OP_RELEASE)
      fail($sformatf("reg cycle %0d: access %0d not acknowledged before operation %0d starts",
                     index, active_operation, next_operation));
    if (last_ack_cycle == index && kind != OP_PORT_RESET && kind != OP_PORT_RESET_HELD && kind != OP_RELEASE)
      fail($sformatf("reg cycle %0d: operation %0d leaves no idle cycle after the last acknowledge",
                     index, next_operation));

    // A held request stays raised through the reset and must not be answered after it
    if (kind == OP_PORT_RESET || kind == OP_PORT_RESET_HELD) begin
      $display("reg cycle %0d: register port reset for %0d cycles%s", index, int'(operation[15:0]),
               kind == OP_PORT_RESET_HELD ? ", request held" : "");
      reg_rst_n <= 1'b0;
      if (kind == OP_PORT_RESET)
        reg_req <= 1'b0;
      active_operation = -1;
      port_reset_start = index;
      port_reset_end = index + int'(operation[15:0]);
    end else if (kind == OP_RELEASE) begin
      $display("reg cycle %0d: held request dropped", index);
      reg_req <= 1'b0;
    end else begin
      reg_req <= 1'b1;
      reg_we <= kind == OP_WRITE || kind == OP_WRITE_ABANDONED;
      reg_addr <= operation[127:112];
      reg_wdata <= operation[111:80];
      active_operation = next_operation;
      active_abandoned = kind == OP_WRITE_ABANDONED || kind == OP_READ_ABANDONED;
    end
    next_operation++;
  endtask

  // Register clock side
  always @(posedge reg_clk) begin
    if (running) begin
      check_port(reg_cycle);
      if (reg_cycle == port_reset_end)
        reg_rst_n <= 1'b1;
      start_operation(reg_cycle);
      reg_cycle++;
    end
  end

  // Load the run and start the clocks
  initial begin
    real period_ns;
    int reg_half_ps;
    int reg_first_ps;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no run given, use +test=NAME");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    clock_half_ps = int'(period_ns * 500.0);

    foreach (header[i])
      header[i] = '0;
    foreach (operations[i])
      operations[i] = '0;
    $readmemh({"tests/cases/", test_name, ".run"}, header);
    cycle_count = int'(header[HEADER_CYCLES]);
    operation_count = int'(header[HEADER_OPERATIONS]);
    reg_half_ps = int'(header[HEADER_REG_HALF_PS]);
    reg_first_ps = int'(header[HEADER_REG_FIRST_PS]);
    measure_start = int'(header[HEADER_MEASURE_START]);
    measure_end = int'(header[HEADER_MEASURE_END]);
    test_mode = header[HEADER_TEST_MODE][0];
    if (test_mode)
      port_reset_leaves = TEST_MODE_RESET_LEAVES;
    if (cycle_count == 0 || cycle_count > MAX_CYCLES || operation_count > MAX_OPERATIONS) begin
      $display("run %s: no usable vectors in tests/cases", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (clock_half_ps != int'(header[HEADER_CLOCK_HALF_PS])) begin
      $display("run %s: vectors assume a %0d ps half period, +period_ns gives %0d ps",
               test_name, header[HEADER_CLOCK_HALF_PS], clock_half_ps);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus, 0, cycle_count - 1);
    $readmemh({"tests/cases/", test_name, ".dac"}, expected, 0, cycle_count - 1);
    if (operation_count > 0)
      $readmemh({"tests/cases/", test_name, ".reg"}, operations, 0, operation_count - 1);
    $display("run %s: %0d cycles of %0d ps, %0d register operations%s", test_name, cycle_count,
             2 * clock_half_ps, operation_count, test_mode ? ", test mode" : "");

    apply_stimulus(0);
    running = 1'b1;
    fork
      forever begin
        #(clock_half_ps);
        clk = ~clk;
      end
      begin
        #(reg_first_ps);
        forever begin
          reg_clk = 1'b1;
          #(reg_half_ps);
          reg_clk = 1'b0;
          #(reg_half_ps);
        end
      end
    join_none
  end

  // Stop a run that no longer advances
  initial begin
    wait (running);
    #(64'(cycle_count + 1000) * 64'(2 * clock_half_ps));
    $display("watchdog: run stopped at cycle %0d of %0d", cycle, cycle_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
