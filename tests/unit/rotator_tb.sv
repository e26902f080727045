// Rotator unit testbench

module rotator_tb;

  localparam int LATENCY = 12;
  localparam int MAX_VECTORS = 8192;

  logic               clk;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [23:0]        phase_word;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic               saturated;

  int          vector_in_i [MAX_VECTORS];
  int          vector_in_q [MAX_VECTORS];
  int          vector_phase [MAX_VECTORS];
  int          vector_out_i [MAX_VECTORS];
  int          vector_out_q [MAX_VECTORS];
  int          vector_saturated [MAX_VECTORS];
  int          vector_count;
  int          mismatches;

  cordic_rotator dut (
    .clk       (clk),
    .in_i      (in_i),
    .in_q      (in_q),
    .phase_word(phase_word),
    .out_i     (out_i),
    .out_q     (out_q),
    .saturated (saturated)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Read the vector file, skipping comment lines
  task automatic read_vectors(string path);
    int file;
    string line;
    int fields;
    int values [6];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    vector_count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      fields = $sscanf(line, "%d %d %h %d %d %d", values[0], values[1], values[2], values[3], values[4], values[5]);
      if (fields != 6)
        $fatal(1, "bad vector line: %s", line);
      if (vector_count == MAX_VECTORS)
        $fatal(1, "more than %0d vectors", MAX_VECTORS);
      vector_in_i[vector_count] = values[0];
      vector_in_q[vector_count] = values[1];
      vector_phase[vector_count] = values[2];
      vector_out_i[vector_count] = values[3];
      vector_out_q[vector_count] = values[4];
      vector_saturated[vector_count] = values[5];
      vector_count++;
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/rotator.vec";
    read_vectors(path);
    $display("rotator_tb: %0d vectors from %s, latency %0d", vector_count, path, LATENCY);

    // Present one vector a cycle and check each result LATENCY cycles later
    mismatches = 0;
    for (int n = 0; n < vector_count + LATENCY; n++) begin
      @(negedge clk);
      if (n >= LATENCY) begin
        int m;
        m = n - LATENCY;
        if (int'(out_i) != vector_out_i[m] || int'(out_q) != vector_out_q[m] || int'(saturated) != vector_saturated[m]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("mismatch at vector %0d: in (%0d, %0d) phase %06h, got (%0d, %0d, %0d), expected (%0d, %0d, %0d)",
                     m, vector_in_i[m], vector_in_q[m], vector_phase[m], out_i, out_q, saturated,
                     vector_out_i[m], vector_out_q[m], vector_saturated[m]);
        end
      end
      if (n < vector_count) begin
        in_i = 16'(vector_in_i[n]);
        in_q = 16'(vector_in_q[n]);
        phase_word = 24'(vector_phase[n]);
      end
      if (n % 1000 == 0)
        $display("rotator_tb: cycle %0d", n);
    end

    if (mismatches == 0)
      $display("rotator_tb: PASS, %0d vectors", vector_count);
    else
      $display("rotator_tb: FAIL, %0d of %0d vectors wrong", mismatches, vector_count);
    $finish;
  end

endmodule
