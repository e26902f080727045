// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;

  always_ff @(posedge clk) begin
    stage_first <= data_in;
    data_out <= stage_first;
  end

endmodule
