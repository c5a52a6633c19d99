// Unit bench of the synchronizer, the reset synchronizer and the clock gate.
`timescale 1ns / 1ps

module tb_sync;

  logic clk = 1'b0;
  always #0.4445 clk = ~clk;

  int errors = 0;
  int edges = 0;
  always @(posedge clk) edges <= edges + 1;

  task automatic fail(input string what);
    $display("FAIL at %0t ps: %s", $time, what);
    errors++;
  endtask

  // DUTS
  logic [2:0] level;
  logic [2:0] level_sync;
  logic       async_reset_n;
  logic       sync_reset_n;
  logic       enable;
  logic       test_enable;
  logic       gated_clk;

  fme_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   (level),
    .q   (level_sync)
  );

  fme_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (async_reset_n),
    .sync_reset_n  (sync_reset_n)
  );

  fme_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  int gated_edges = 0;
  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  // A gated clock pulse must be a whole clock pulse.
  realtime gated_rise = -1.0;
  always @(posedge gated_clk) gated_rise = $realtime;
  always @(negedge gated_clk) begin
    if (gated_rise >= 0.0 && $realtime - gated_rise < 0.44) begin
      fail("gated clock pulse is cut short");
    end
  end

  int seed;
  int start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    level = 3'd0;
    async_reset_n = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    repeat (6) @(posedge clk);

    // TWO-STAGE SYNCHRONIZER
    for (int n = 0; n < 20; n++) begin
      logic [2:0] sent;
      logic [2:0] previous;
      @(negedge clk);
      previous = level;
      sent = 3'($urandom);
      level = sent;
      @(posedge clk);
      #0.1;
      if (level_sync !== previous) begin
        fail("synchronizer passes a level in one edge");
      end
      @(posedge clk);
      #0.1;
      if (level_sync !== sent) begin
        fail($sformatf("synchronizer gives %b two edges after %b", level_sync, sent));
      end
    end
    $display("checked: two-stage synchronizer");

    // RESET SYNCHRONIZER
    for (int n = 0; n < 20; n++) begin
      real offset;
      offset = ($urandom % 800) * 0.001 + 0.02;
      @(posedge clk);
      #(offset);
      async_reset_n = 1'b1;
      start = edges;
      while (!sync_reset_n) begin
        @(posedge clk);
        #0.05;
        if (edges - start > 10) begin
          break;
        end
      end
      if (edges - start != 4) begin
        fail($sformatf("reset released after %0d edges", edges - start));
      end
      repeat ($urandom % 5) @(posedge clk);
      #(offset);
      async_reset_n = 1'b0;
      #0.01;
      if (u_reset_sync.cleared_stage !== 2'b00) begin
        fail("cleared stages not cleared at once");
      end
      start = edges;
      while (sync_reset_n) begin
        @(posedge clk);
        #0.05;
        if (edges - start > 10) begin
          break;
        end
      end
      if (edges - start != 2) begin
        fail($sformatf("reset asserted after %0d edges", edges - start));
      end
    end

    // a pulse shorter than a clock period still gives a reset
    async_reset_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.1;
    async_reset_n = 1'b0;
    #0.3;
    async_reset_n = 1'b1;
    begin
      int low_edges;
      low_edges = 0;
      repeat (8) begin
        @(posedge clk);
        #0.05;
        low_edges += !sync_reset_n;
      end
      if (low_edges != 2) begin
        fail($sformatf("short reset pulse held for %0d edges", low_edges));
      end
    end
    $display("checked: reset synchronizer");

    // CLOCK GATE
    @(negedge clk);
    enable = 1'b0;
    start = gated_edges;
    repeat (5) @(posedge clk);
    #0.1;
    if (gated_edges != start) begin
      fail("gated clock runs with the gate disabled");
    end
    @(negedge clk);
    enable = 1'b1;
    start = gated_edges;
    repeat (5) @(posedge clk);
    #0.1;
    if (gated_edges - start != 5) begin
      fail($sformatf("gated clock gave %0d of 5 edges", gated_edges - start));
    end
    // enable changes while the clock is high have no effect until it falls
    for (int n = 0; n < 20; n++) begin
      @(posedge clk);
      #0.2;
      enable = $urandom % 2;
      #0.1;
      enable = $urandom % 2;
    end
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    start = gated_edges;
    repeat (5) @(posedge clk);
    #0.1;
    if (gated_edges - start != 5) begin
      fail("test enable does not open the gate");
    end
    test_enable = 1'b0;
    $display("checked: clock gate");

    if (errors == 0) begin
      $display("BENCH PASS tb_sync");
    end else begin
      $display("BENCH FAIL tb_sync: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL tb_sync: watchdog");
    $finish;
  end

endmodule
