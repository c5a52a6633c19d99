// Unit testbench of fme_chien: error values, verdict, output timing and reset.
module tb_fme_chien;

  import fme_gf_pkg::*;

  parameter int KES_PE = 46;
  parameter int DECODE_DELAY = 311;

  localparam int MaxCases = 1024;
  localparam int Beats = 272;
  // kes_done comes 303 cycles after beat 0 entered fme_syndrome
  localparam int FirstOutput = DECODE_DELAY - 303;
  localparam int LoadWait = DECODE_DELAY - 310;
  localparam int EvaluatorBits = evaluator_bits(KES_PE);
  localparam int InputBits = 165 + EvaluatorBits;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         kes_done = 1'b0;
  logic [159:0] lambda = '0;
  logic [EvaluatorBits-1:0] evaluator = '0;
  logic [4:0]   kes_length = '0;
  logic         error_valid;
  logic [19:0]  error_value;
  logic         error_last;
  logic         uncorrectable;

  fme_chien #(
    .KES_PE       (KES_PE),
    .DECODE_DELAY (DECODE_DELAY)
  ) dut (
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
  string                vectors;
  logic [31:0]          counts [5];
  logic [InputBits-1:0] inputs [MaxCases];
  logic [21:0]          expected [MaxCases * Beats];
  int                   case_count;

  // SCOREBOARD
  // Each output cycle of a search is entered when its kes_done is driven. Every
  // other cycle must show no valid beat and zero outputs.
  logic [22:0] due [int];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          beats_seen = 0;
  int          beats_dropped = 0;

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

  // One cycle of reset. Every beat still due is lost, and the outputs must be
  // zero from the next cycle on.
  task automatic reset_pulse();
    reset = 1'b1;
    for (int c = cycle; c <= cycle + FirstOutput + Beats; c++) begin
      if (due.exists(c)) begin
        due.delete(c);
        beats_dropped++;
      end
    end
    next_cycle();
    reset = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    case_count = int'(counts[KES_PE == FullArrayElements ? 3 : 4]);
    if (case_count > MaxCases || case_count == 0) begin
      $fatal(1, "vector counts out of range");
    end
    $readmemh($sformatf("%s/chien_inputs_%0d.hex", vectors, KES_PE), inputs);
    $readmemh($sformatf("%s/chien_expected_%0d.hex", vectors, KES_PE), expected);

    repeat (3) next_cycle();
    reset = 1'b0;
    next_cycle();

    for (int index = 0; index < case_count; index++) begin
      for (int k = 0; k < Beats; k++) begin
        due[cycle + FirstOutput + k] = {1'b1, expected[index * Beats + k]};
      end
      {kes_length, evaluator, lambda} = inputs[index];

      // A reset with kes_done cancels the search, and the last beats of the
      // search before are lost too.
      if (index == case_count / 3) begin
        kes_done = 1'b1;
        reset_pulse();
        kes_done = 1'b0;
      end else begin
        kes_done = 1'b1;
        next_cycle();
        kes_done = 1'b0;
      end

      // The results hold only until the search has loaded them.
      repeat (LoadWait) next_cycle();
      {kes_length, evaluator, lambda} = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                          $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

      // A reset in mid-search ends it.
      if (index == 2 * case_count / 3) begin
        repeat (120) next_cycle();
        reset_pulse();
        repeat (Beats - LoadWait - 122) next_cycle();
      end else begin
        // back to back most of the time, as in a sustained stream
        repeat (Beats - LoadWait - 1 + ((index % 3 == 2) ? $urandom_range(0, 40) : 0)) next_cycle();
      end
    end
    repeat (FirstOutput + Beats + 4) next_cycle();

    if (beats_seen + beats_dropped != case_count * Beats || due.num() != 0 || beats_dropped > 2 * Beats) begin
      $display("FAIL: %0d beats checked and %0d dropped by resets, %0d expected", beats_seen, beats_dropped, case_count * Beats);
      failed++;
    end
    $display("fme_chien (KES_PE %0d, DECODE_DELAY %0d): %0d passed, %0d failed, %0d beats dropped by resets",
             KES_PE, DECODE_DELAY, passed, failed, beats_dropped);
    if (failed != 0) begin
      $fatal(1, "fme_chien test failed");
    end
    $finish;
  end

endmodule
