// Unit testbench of fme_syndrome against the reference syndromes.
module tb_fme_syndrome;

  localparam int MaxBeats = 1 << 17;
  localparam int MaxWords = 1024;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [19:0]  beat_symbols = '0;
  logic [3:0]   beat_flags = '0;
  logic         synd_valid;
  logic [299:0] syndromes;

  fme_syndrome dut (
    .clk          (clk),
    .reset        (reset),
    .beat_symbols (beat_symbols),
    .beat_flags   (beat_flags),
    .synd_valid   (synd_valid),
    .syndromes    (syndromes)
  );

  always #5 clk = ~clk;

  // VECTORS
  string        vectors;
  logic [31:0]  counts [5];
  logic [23:0]  stream [MaxBeats];
  logic [299:0] expected [MaxWords];
  int           beat_count;
  int           word_count;

  // CHECKS
  int handed = 0;
  int passed = 0;
  int failed = 0;
  bit running = 1'b0;

  always @(negedge clk) begin
    if (running && synd_valid) begin
      if (handed >= word_count) begin
        $display("FAIL: hand-off %0d has no expected codeword", handed);
        failed++;
      end else if (syndromes !== expected[handed]) begin
        $display("FAIL: codeword %0d syndromes %h, expected %h", handed, syndromes, expected[handed]);
        failed++;
      end else begin
        passed++;
      end
      handed++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    beat_count = int'(counts[0]);
    word_count = int'(counts[1]);
    if (beat_count > MaxBeats || word_count > MaxWords || word_count == 0) begin
      $fatal(1, "vector counts out of range");
    end
    $readmemh({vectors, "/stream.hex"}, stream);
    $readmemh({vectors, "/stream_syndromes.hex"}, expected);

    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    running = 1'b1;

    // Inputs change just after a rising edge, outputs are checked at the falling edge.
    for (int cycle = 0; cycle < beat_count; cycle++) begin
      beat_flags = stream[cycle][23:20];
      beat_symbols = stream[cycle][19:0];
      @(posedge clk);
      #1;
    end
    beat_flags = '0;
    repeat (4) @(posedge clk);
    #1;

    if (handed != word_count) begin
      $display("FAIL: %0d hand-offs, expected %0d", handed, word_count);
      failed++;
    end
    $display("fme_syndrome: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fme_syndrome test failed");
    end
    $finish;
  end

endmodule
