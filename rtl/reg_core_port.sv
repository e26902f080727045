// Register handshake, core side

module reg_core_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_read_data,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_busy
);

  logic request_synchronized;

  sync_2ff u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_synchronized)
  );

  // Pass the held request fields on without a register. They are stable from before the request level rises
  // until the acknowledge returns, and every register that takes them is enabled by the synchronized request.
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_write_data = request_write_data;

  // Perform once, never in reset
  assign access_request = request_synchronized & ~acknowledge & ~access_busy & ~rst;

  // Acknowledge level, not reset so that an access in flight survives a core reset
  always_ff @(posedge clk) begin
    if (!request_synchronized)
      acknowledge <= 1'b0;
    else if (access_done)
      acknowledge <= 1'b1;
  end

  // Hold the read data. It is kept through a core reset until the port has taken it, so its gate
  // opens on the load alone, with no reset term.
  logic read_data_clk;

  clock_gate read_data_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    acknowledge_read_data <= access_read_data;
  end

endmodule
