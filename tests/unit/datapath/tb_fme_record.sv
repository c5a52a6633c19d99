// Unit testbench of fme_record: exact 311-cycle delay over several buffer wraps.
module tb_fme_record;

  localparam int Delay = 311;
  localparam int MaxCycles = 8192;

  logic         clk;
  logic         reset;
  logic [139:0] beat_data;
  logic [3:0]   beat_flags;
  logic [139:0] delayed_data;
  logic [3:0]   delayed_flags;
  logic         delayed_primed;

  fme_record dut (
    .clk            (clk),
    .reset          (reset),
    .beat_data      (beat_data),
    .beat_flags     (beat_flags),
    .delayed_data   (delayed_data),
    .delayed_flags  (delayed_flags),
    .delayed_primed (delayed_primed)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STIMULUS
  // Entry c is on beat_data in the cycle after edge c.
  logic [143:0] driven [MaxCycles];
  bit           reset_at [MaxCycles];
  int           last_reset_edge;
  int           failures = 0;
  int           compared = 0;
  int           longest_run = 0;
  int           run = 0;

  function automatic logic [143:0] random_beat();
    return 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic fail(int cycle, string message);
    if (failures < 20) begin
      $display("FAIL: cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  initial begin
    int seed;
    int second_reset;
    int reset_length;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    second_reset = 2000 + $urandom_range(600);
    reset_length = 1 + $urandom_range(6);
    for (int c = 0; c < MaxCycles; c++) begin
      reset_at[c] = (c < 6) || (c >= second_reset && c < second_reset + reset_length);
    end

    reset = 1'b1;
    beat_data = '0;
    beat_flags = '0;
    last_reset_edge = -1;
    for (int c = 0; c + 1 < MaxCycles; c++) begin
      // drive for edge c+1, then look at the outputs of edge c+1
      reset = reset_at[c + 1];
      driven[c] = random_beat();
      {beat_flags, beat_data} = driven[c];
      @(posedge clk);
      if (reset) begin
        last_reset_edge = c + 1;
      end
      @(negedge clk);
      check(c + 1);
    end

    if (longest_run < 3 * 512) begin
      fail(MaxCycles, $sformatf("longest primed run only %0d beats", longest_run));
    end
    $display("fme_record: %0d beats compared, longest run %0d beats, second reset at edge %0d for %0d edges",
             compared, longest_run, second_reset, reset_length);
    if (failures == 0) begin
      $display("PASS fme_record");
    end else begin
      $display("FAIL fme_record: %0d mismatches", failures);
    end
    $finish;
  end

  // CHECKS
  // After edge e the output holds the beat that was on beat_data after edge
  // e-311. It is primed from the beat that was on beat_data after the second
  // edge following the last reset edge, the first one sampled after reset.
  task automatic check(int edge_number);
    bit expect_primed;
    int source;
    source = edge_number - Delay;
    expect_primed = last_reset_edge >= 0 && source >= last_reset_edge + 2 && !reset_at[edge_number];
    if (delayed_primed !== expect_primed) begin
      fail(edge_number, $sformatf("delayed_primed %b, expected %b", delayed_primed, expect_primed));
    end
    if (expect_primed) begin
      if ({delayed_flags, delayed_data} !== driven[source]) begin
        fail(edge_number, $sformatf("beat from cycle %0d came out as %h, expected %h",
                                    source, {delayed_flags, delayed_data}, driven[source]));
      end
      compared++;
      run++;
      if (run > longest_run) begin
        longest_run = run;
      end
    end else begin
      run = 0;
    end
  endtask

endmodule
