// Decoder chain testbench with every beat's error values due DECODE_DELAY cycles after it.
module tb_decoder;

  import fme_gf_pkg::*;

  parameter int KES_PE = 46;
  parameter int DECODE_DELAY = 311;

  localparam int MaxBeats = 1 << 17;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [19:0]  beat_symbols = '0;
  logic [3:0]   beat_flags = '0;
  logic         synd_valid;
  logic [299:0] syndromes;
  logic         kes_done;
  logic [159:0] lambda;
  logic [evaluator_bits(KES_PE)-1:0] evaluator;
  logic [4:0]   kes_length;
  logic         error_valid;
  logic [19:0]  error_value;
  logic         error_last;
  logic         uncorrectable;

  fme_syndrome u_syndrome (
    .clk          (clk),
    .reset        (reset),
    .beat_symbols (beat_symbols),
    .beat_flags   (beat_flags),
    .synd_valid   (synd_valid),
    .syndromes    (syndromes)
  );

  fme_kes #(
    .KES_PE (KES_PE)
  ) u_kes (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .synd_valid (synd_valid),
    .syndromes  (syndromes),
    .kes_done   (kes_done),
    .lambda     (lambda),
    .evaluator  (evaluator),
    .kes_length (kes_length)
  );

  fme_chien #(
    .KES_PE       (KES_PE),
    .DECODE_DELAY (DECODE_DELAY)
  ) u_chien (
    .clk           (clk),
    .reset         (reset),
    .kes_done      (kes_done),
    .lambda        (lambda),
    .evaluator     (evaluator),
    .kes_length    (kes_length),
    .error_valid   (error_valid),
    .error_value   (error_value),
    .error_last    (error_last),
    .uncorrectable (uncorrectable)
  );

  always #5 clk = ~clk;

  // VECTORS
  string       vectors;
  logic [31:0] counts [5];
  logic [23:0] stream [MaxBeats];
  logic [22:0] expected [MaxBeats];
  int          beat_count;

  // CHECKS
  // Stream beat c is presented in cycle start + c, so the output seen in cycle
  // n belongs to beat n - start - DECODE_DELAY.
  int cycle = 0;
  int start = -1;
  int passed = 0;
  int failed = 0;
  int codewords = 0;
  int flagged = 0;
  int corrected_symbols = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    int beat;
    logic [22:0] seen;
    logic [22:0] due;
    if (start >= 0) begin
      beat = cycle - start - DECODE_DELAY;
      seen = {error_valid, error_last, uncorrectable, error_value};
      due = (beat >= 0 && beat < beat_count) ? expected[beat] : '0;
      if (seen !== due) begin
        $display("FAIL: cycle %0d (beat %0d) output %h, expected %h", cycle, beat, seen, due);
        failed++;
      end else if (due[22]) begin
        passed++;
        codewords += int'(due[21]);
        flagged += int'(due[20]);
        corrected_symbols += int'(due[9:0] != '0) + int'(due[19:10] != '0);
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    beat_count = int'(counts[0]);
    if (beat_count > MaxBeats || beat_count == 0) begin
      $fatal(1, "vector counts out of range");
    end
    $readmemh({vectors, "/stream.hex"}, stream);
    $readmemh({vectors, "/stream_expected.hex"}, expected);

    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    start = cycle;

    for (int index = 0; index < beat_count; index++) begin
      beat_flags = stream[index][23:20];
      beat_symbols = stream[index][19:0];
      @(posedge clk);
      #1;
    end
    beat_flags = '0;
    repeat (DECODE_DELAY + 4) @(posedge clk);
    #1;

    if (codewords < 200) begin
      $display("FAIL: only %0d codewords checked", codewords);
      failed++;
    end
    $display("decoder chain (KES_PE %0d, DECODE_DELAY %0d): %0d codewords, %0d flagged, %0d corrected symbols",
             KES_PE, DECODE_DELAY, codewords, flagged, corrected_symbols);
    $display("decoder chain (KES_PE %0d, DECODE_DELAY %0d): %0d passed, %0d failed", KES_PE, DECODE_DELAY, passed, failed);
    if (failed != 0) begin
      $fatal(1, "decoder chain test failed");
    end
    $finish;
  end

endmodule
