// NCO phase accumulator

module nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apply,
  input  logic [23:0] word,
  input  logic        resync,
  output logic [23:0] phase_word
);

  logic [23:0] phase;
  logic [23:0] frequency;

  // Advance the phase, and restart it on an apply with resync
  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (apply)
      phase <= resync ? '0 : phase + frequency;
    else
      phase <= phase + frequency;
  end

  // Take a new word on apply, behind a gate that opens on the apply or on the reset
  logic frequency_clk;

  clock_gate frequency_gate (
    .clk         (clk),
    .enable      (rst | apply),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (rst)
      frequency <= '0;
    else
      frequency <= word;
  end

  assign phase_word = phase;

endmodule
