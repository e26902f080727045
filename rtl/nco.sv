// NCO phase accumulator

module nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        apply,
  input  logic [23:0] word,
  input  logic        resync,
  output logic [23:0] phase_word
);

  logic [23:0] phase;
  logic [23:0] frequency;

  // Advance the phase and take a new word on apply
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      frequency <= '0;
    end else if (apply) begin
      phase <= resync ? '0 : phase + frequency;
      frequency <= word;
    end else begin
      phase <= phase + frequency;
    end
  end

  assign phase_word = phase;

endmodule
