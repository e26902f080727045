// Register port bridge

module reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data
);

  logic acknowledge_synchronized;
  logic host_idle;
  logic accept;
  logic complete;

  sync_2ff u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synchronized)
  );

  // Start only after the core has dropped its acknowledge, also the first time after reset
  assign accept = reg_req & host_idle & ~request & ~acknowledge_synchronized & ~reg_rst;
  assign complete = request & acknowledge_synchronized;

  // Take a request only after reg_req was low, so that a request held through a reset is not repeated
  always_ff @(posedge reg_clk) begin
    if (!reg_req)
      host_idle <= 1'b1;
    else if (accept)
      host_idle <= 1'b0;
  end

  // Request level
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      request <= 1'b0;
    else if (accept)
      request <= 1'b1;
    else if (complete)
      request <= 1'b0;
  end

  // Hold the request fields
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_write_data <= reg_wdata;
    end
  end

  // Acknowledge for one cycle
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete;
      reg_rdata <= complete ? acknowledge_read_data : 32'd0;
    end
  end

endmodule
