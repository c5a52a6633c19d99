// Unit testbench of fme_chien: error values, verdict and output timing.
module tb_fme_chien;

  parameter int DECODE_DELAY = 311;

  localparam int MaxCases = 1024;
  localparam int Beats = 272;
  // kes_done comes 303 cycles after beat 0 entered fme_syndrome
  localparam int FirstOutput = DECODE_DELAY - 303;
  localparam int LoadWait = DECODE_DELAY - 310;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         kes_done = 1'b0;
  logic [159:0] lambda = '0;
  logic [149:0] omega = '0;
  logic [4:0]   kes_length = '0;
  logic         error_valid;
  logic [19:0]  error_value;
  logic         error_last;
  logic         uncorrectable;

  fme_chien #(
    .DECODE_DELAY (DECODE_DELAY)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .kes_done      (kes_done),
    .lambda        (lambda),
    .omega         (omega),
    .kes_length    (kes_length),
    .error_valid   (error_valid),
    .error_value   (error_value),
    .error_last    (error_last),
    .uncorrectable (uncorrectable)
  );

  always #5 clk = ~clk;

  // VECTORS
  string        vectors;
  logic [31:0]  counts [4];
  logic [314:0] inputs [MaxCases];
  logic [21:0]  expected [MaxCases * Beats];
  int           case_count;

  // SCOREBOARD
  // Each output cycle of a search is entered when its kes_done is driven. Every
  // other cycle must show no valid beat and zero outputs.
  logic [22:0] due [int];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          beats_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!reset) begin
      if (due.exists(cycle)) begin
        if ({error_valid, error_last, uncorrectable, error_value} !== due[cycle]) begin
          $display("FAIL: cycle %0d output %h, expected %h", cycle, {error_valid, error_last, uncorrectable, error_value}, due[cycle]);
          failed++;
        end else begin
          passed++;
        end
        beats_seen++;
        due.delete(cycle);
      end else if ({error_valid, error_last, uncorrectable, error_value} !== '0) begin
        $display("FAIL: cycle %0d unexpected output %h", cycle, {error_valid, error_last, uncorrectable, error_value});
        failed++;
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    case_count = int'(counts[3]);
    if (case_count > MaxCases || case_count == 0) begin
      $fatal(1, "vector counts out of range");
    end
    $readmemh({vectors, "/chien_inputs.hex"}, inputs);
    $readmemh({vectors, "/chien_expected.hex"}, expected);

    repeat (3) next_cycle();
    reset = 1'b0;
    next_cycle();

    for (int index = 0; index < case_count; index++) begin
      for (int k = 0; k < Beats; k++) begin
        due[cycle + FirstOutput + k] = {1'b1, expected[index * Beats + k]};
      end
      kes_done = 1'b1;
      {kes_length, omega, lambda} = inputs[index];
      next_cycle();
      kes_done = 1'b0;

      // The results hold only until the search has loaded them.
      repeat (LoadWait) next_cycle();
      {kes_length, omega, lambda} = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

      // back to back most of the time, as in a sustained stream
      repeat (Beats - LoadWait - 1 + ((index % 3 == 2) ? $urandom_range(0, 40) : 0)) next_cycle();
    end
    repeat (FirstOutput + Beats + 4) next_cycle();

    if (beats_seen != case_count * Beats || due.num() != 0) begin
      $display("FAIL: %0d beats checked, %0d expected", beats_seen, case_count * Beats);
      failed++;
    end
    $display("fme_chien (DECODE_DELAY %0d): %0d passed, %0d failed", DECODE_DELAY, passed, failed);
    if (failed != 0) begin
      $fatal(1, "fme_chien test failed");
    end
    $finish;
  end

endmodule
