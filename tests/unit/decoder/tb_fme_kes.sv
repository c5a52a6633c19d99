// Unit testbench of fme_kes: results, latency, hold and reset.
module tb_fme_kes;

  import fme_gf_pkg::*;

  parameter int KES_PE = 46;

  localparam int MaxCases = 1024;
  localparam int Latency = 31;       // synd_valid to kes_done
  localparam int EvaluatorBits = evaluator_bits(KES_PE);
  localparam int ResultBits = 165 + EvaluatorBits;
  localparam int LastGroup = (KES_PE + 7) / 8 - 1;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         synd_valid = 1'b0;
  logic [299:0] syndromes = '0;
  logic         kes_done;
  logic [159:0] lambda;
  logic [EvaluatorBits-1:0] evaluator;
  logic [4:0]   kes_length;

  fme_kes #(
    .KES_PE (KES_PE)
  ) dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .synd_valid (synd_valid),
    .syndromes  (syndromes),
    .kes_done   (kes_done),
    .lambda     (lambda),
    .evaluator  (evaluator),
    .kes_length (kes_length)
  );

  always #5 clk = ~clk;

  // VECTORS
  string        vectors;
  logic [31:0]  counts [5];
  logic [299:0] inputs [MaxCases];
  logic [ResultBits-1:0] expected [MaxCases];
  int           case_count;

  // MONITOR
  // Every load must give exactly one kes_done, Latency cycles later, and the
  // results must then hold until the cycle after the next load.
  int          cycle = 0;
  int          load_cycle = -1;
  int          current = -1;
  bit          holding = 1'b0;
  logic [ResultBits-1:0] held;
  int          done_count = 0;
  int          passed = 0;
  int          failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!reset) begin
      if (kes_done) begin
        done_count++;
        if (current < 0 || cycle != load_cycle + Latency) begin
          $display("FAIL: kes_done at cycle %0d, load at %0d", cycle, load_cycle);
          failed++;
        end else if ({kes_length, evaluator, lambda} !== expected[current]) begin
          $display("FAIL: case %0d result %h, expected %h", current, {kes_length, evaluator, lambda}, expected[current]);
          failed++;
        end else begin
          passed++;
        end
        holding = 1'b1;
        held = {kes_length, evaluator, lambda};
      end else if (holding && {kes_length, evaluator, lambda} !== held) begin
        $display("FAIL: case %0d result changed at cycle %0d before the next load", current, cycle);
        failed++;
        holding = 1'b0;
      end
    end
  end

  // Inputs change just after a rising edge, outputs are checked at the falling edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic load(input int index);
    synd_valid = 1'b1;
    syndromes = inputs[index];
    load_cycle = cycle;
    current = index;
    next_cycle();
    holding = 1'b0;
    synd_valid = 1'b0;
    syndromes = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // The solver's clock gate must open for reset.
  task automatic check_reset();
    if (dut.counter !== '0 || dut.g_group[0].select_copy !== 1'b0 || dut.g_group[LastGroup].select_copy !== 1'b0) begin
      $display("FAIL: solver registers not reset at cycle %0d", cycle);
      failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    case_count = int'(counts[2]);
    if (case_count > MaxCases || case_count == 0) begin
      $fatal(1, "vector counts out of range");
    end
    $readmemh({vectors, "/kes_syndromes.hex"}, inputs);
    $readmemh($sformatf("%s/kes_expected_%0d.hex", vectors, KES_PE), expected);

    repeat (3) next_cycle();
    reset = 1'b0;
    check_reset();
    next_cycle();

    for (int index = 0; index < case_count; index++) begin
      load(index);
      // the shortest spacing the solver allows, then random ones
      repeat ((index % 4 == 0) ? Latency : Latency + $urandom_range(0, 300)) next_cycle();

      // A reset in mid-iteration must cancel the solve, and a reset between
      // codewords must still reach the gated registers.
      if (index == case_count / 2) begin
        reset = 1'b1;
        holding = 1'b0;
        next_cycle();
        reset = 1'b0;
        check_reset();
        load(index);
        repeat (10) next_cycle();
        reset = 1'b1;
        current = -1;
        next_cycle();
        reset = 1'b0;
        repeat (Latency + 5) next_cycle();
      end
    end

    if (done_count != case_count) begin
      $display("FAIL: %0d kes_done pulses for %0d loads", done_count, case_count);
      failed++;
    end
    $display("fme_kes (KES_PE %0d): %0d passed, %0d failed", KES_PE, passed, failed);
    if (failed != 0) begin
      $fatal(1, "fme_kes test failed");
    end
    $finish;
  end

endmodule
