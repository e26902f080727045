// DAC output register

module dac_output (
  input  logic               clk,
  input  logic               rst,
  input  logic               mute,
  input  logic signed [15:0] sample_i [0:3],
  input  logic signed [15:0] sample_q [0:3],
  output logic [127:0]       dac_data,
  output logic               dac_valid
);

  logic [127:0] packed_samples;

  // Pack the samples, first in time at the bottom
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      packed_samples[32*k +: 16] = sample_i[k];
      packed_samples[32*k + 16 +: 16] = sample_q[k];
    end
  end

  // Register the bus and zero it while muted
  always_ff @(posedge clk) begin
    dac_data <= mute ? '0 : packed_samples;
  end

  always_ff @(posedge clk) begin
    if (rst)
      dac_valid <= 1'b0;
    else
      dac_valid <= ~mute;
  end

endmodule
