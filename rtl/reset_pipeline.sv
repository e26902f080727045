// Synchronous reset pipeline

module reset_pipeline (
  input  logic clk,
  input  logic synchronized_reset_n,
  output logic reset
);

  logic reset_early;

  always_ff @(posedge clk) begin
    reset_early <= !synchronized_reset_n;
    reset <= reset_early;
  end

endmodule
