// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic synchronized_reset_n
);

  logic stage_first;
  logic stage_second;

  // Assert asynchronously, release through two flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Take the pin directly in test mode so that the tester controls the reset
  assign synchronized_reset_n = test_mode ? reset_n : stage_second;

endmodule
