// Coefficient memories and set loader

module coef_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load_start,
  input  logic [6:0]  load_set,
  input  logic        window_request,
  input  logic        window_write,
  input  logic [12:0] window_address,
  input  logic [31:0] window_write_data,
  output logic        window_done,
  output logic [31:0] window_read_data,
  output logic        window_busy,
  output logic        shadow_write,
  output logic        shadow_word,
  output logic [47:0] shadow_data_aa,
  output logic [47:0] shadow_data_ab,
  output logic [47:0] shadow_data_ba,
  output logic [47:0] shadow_data_bb,
  output logic        load_busy,
  output logic        shadow_ready
);

  logic [4:0]  load_stage;
  logic [6:0]  set_loading;
  logic        loader_read;
  logic [1:0]  window_memory;
  logic        window_high;
  logic        window_accept;
  logic        memory_write;
  logic [31:0] staged_low;
  logic [3:0]  memory_enable;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data [4];
  logic [3:0]  read_issued;
  logic [63:0] read_word [4];
  logic        window_read_first;
  logic        window_read_second;
  logic [1:0]  window_read_memory;
  logic        window_read_high;
  logic [63:0] window_word;
  logic        staged_clk;
  logic [3:0]  read_clk;
  logic        shadow_data_clk;

  // Load sequence: read word 2s, read word 2s+1, two register stages, two shadow writes
  always_ff @(posedge clk) begin
    if (rst)
      load_stage <= '0;
    else if (load_start)
      load_stage <= 5'b00001;
    else
      load_stage <= {load_stage[3:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (load_start)
      set_loading <= load_set;
  end

  assign loader_read = load_stage[0] | load_stage[1];
  assign load_busy = |load_stage;

  // Window decode, the loader goes first
  assign window_memory = window_address[12:11];
  assign window_high = window_address[2];
  assign window_accept = window_request & ~loader_read;
  assign memory_write = window_accept & window_write;

  // Stage the low half. The staged half is kept through a core reset, so its gate opens on the load
  // alone: a reset term would load the write data of a request issued during the reset.
  clock_gate staged_gate (
    .clk         (clk),
    .enable      (memory_write & ~window_high),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_low <= window_write_data;
  end

  // Memory ports
  assign memory_address = loader_read ? {set_loading, load_stage[1]} : window_address[10:3];
  assign memory_write_data = {16'd0, window_write_data[15:0], staged_low};

  always_comb begin
    for (int m = 0; m < 4; m++)
      memory_enable[m] = loader_read | (window_accept & (window_memory == 2'(m)) & (window_high | !window_write));
  end

  for (genvar m = 0; m < 4; m++) begin : g_memory
    sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(memory_enable[m]),
      .write(memory_write),
      .address(memory_address),
      .write_data(memory_write_data),
      .read_data(memory_read_data[m])
    );
  end

  // Register read data beside the macros, only after a read, by a set load or a window read alike
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++)
      read_issued[m] <= memory_enable[m] & ~memory_write;
  end

  for (genvar m = 0; m < 4; m++) begin : g_read
    clock_gate read_gate (
      .clk         (clk),
      .enable      (read_issued[m]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[m])
    );

    logic [63:0] word;

    always_ff @(posedge read_clk[m]) begin
      word <= memory_read_data[m];
    end

    assign read_word[m] = word;
  end

  // Shadow port
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_write <= 1'b0;
      shadow_word <= 1'b0;
    end else begin
      shadow_write <= (load_stage[2] | load_stage[3]) & ~load_start;
      shadow_word <= load_stage[3];
    end
  end

  clock_gate shadow_data_gate (
    .clk         (clk),
    .enable      (load_stage[2] | load_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (shadow_data_clk)
  );

  always_ff @(posedge shadow_data_clk) begin
    shadow_data_aa <= read_word[0][47:0];
    shadow_data_ab <= read_word[1][47:0];
    shadow_data_ba <= read_word[2][47:0];
    shadow_data_bb <= read_word[3][47:0];
  end

  always_ff @(posedge clk) begin
    if (rst || load_start)
      shadow_ready <= 1'b0;
    else if (load_stage[4])
      shadow_ready <= 1'b1;
  end

  // Window reads return two cycles after the memory read, not reset so that they complete
  always_ff @(posedge clk) begin
    window_read_first <= window_accept & ~window_write;
    window_read_second <= window_read_first;
    if (window_accept) begin
      window_read_memory <= window_memory;
      window_read_high <= window_high;
    end
  end

  assign window_busy = window_read_first | window_read_second;
  assign window_done = memory_write | window_read_second;
  assign window_word = read_word[window_read_memory];
  assign window_read_data = window_read_high ? window_word[63:32] : window_word[31:0];

endmodule
