// DAC output register

module dac_output (
  input  logic               clk,
  input  logic               rst,
  input  logic               mute,
  input  logic               offset_binary,
  input  logic signed [15:0] sample_i [0:3],
  input  logic signed [15:0] sample_q [0:3],
  output logic [127:0]       dac_data,
  output logic               dac_valid
);

  logic [127:0] packed_samples;
  logic [127:0] format_flip;

  // Pack the samples, first in time at the bottom
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      packed_samples[32*k +: 16] = sample_i[k];
      packed_samples[32*k + 16 +: 16] = sample_q[k];
    end
  end

  // Select the sign bit of every word for offset binary
  always_comb begin
    format_flip = '0;
    for (int w = 0; w < 8; w++)
      format_flip[16*w + 15] = offset_binary;
  end

  // Register the bus, zero it while muted, then apply the format
  always_ff @(posedge clk) begin
    dac_data <= (mute ? '0 : packed_samples) ^ format_flip;
  end

  always_ff @(posedge clk) begin
    if (rst)
      dac_valid <= 1'b0;
    else
      dac_valid <= ~mute;
  end

endmodule
