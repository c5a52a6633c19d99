// Unit testbench of fme_chain: upstream priority, insertion spacing and queue drops.
module tb_fme_chain;

  localparam int MaxCycles = 40000;
  localparam int Spacing = 34;

  logic        clk;
  logic        reset;
  logic        chain_in_valid;
  logic [63:0] chain_in_data;
  logic        record_valid;
  logic [63:0] record_data;
  logic        chain_out_valid;
  logic [63:0] chain_out_data;
  logic        drop_event;

  fme_chain dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STIMULUS PLAN
  // Entry c is driven after edge c and sampled by edge c+1.
  bit          plan_reset [MaxCycles];
  bit          plan_upstream [MaxCycles];
  logic [63:0] plan_upstream_data [MaxCycles];
  bit          plan_record [MaxCycles];
  logic [63:0] plan_record_data [MaxCycles];
  int          plan_length = 0;
  int          upstream_percent = 0;
  int          record_counter = 0;

  function automatic void push(bit record);
    plan_reset[plan_length] = 1'b0;
    plan_upstream[plan_length] = $urandom_range(99) < upstream_percent;
    plan_upstream_data[plan_length] = {$urandom, $urandom};
    plan_record[plan_length] = record;
    // local records carry their own number, so order and loss are visible
    plan_record_data[plan_length] = {32'h10CA_1000, 32'(record_counter)};
    record_counter += int'(record);
    plan_length++;
  endfunction

  function automatic void quiet(int cycles);
    for (int i = 0; i < cycles; i++) begin
      push(1'b0);
    end
  endfunction

  // MODEL
  logic [63:0] queue [$];
  int          gap = 0;
  int          failures = 0;
  int          inserted = 0;
  int          passed_upstream = 0;
  int          drops = 0;
  int          observed_drops = 0;
  int          last_insert = -1000;
  int          next_expected_number = 0;
  int          shortest_spacing = 1 << 30;

  task automatic fail(int edge_number, string message);
    if (failures < 20) begin
      $display("FAIL: edge %0d: %s", edge_number, message);
    end
    failures++;
  endtask

  // Outputs of edge j from the inputs driven after edge j-1.
  task automatic check_edge(int j);
    bit          expect_valid;
    logic [63:0] expect_data;
    bit          expect_drop;
    bit          ready;
    int          c;
    c = j - 1;
    if (c < 0 || j >= plan_length) begin
      return;
    end

    if (plan_reset[j]) begin
      queue.delete();
      gap = 0;
      expect_valid = 1'b0;
      expect_data = '0;
      expect_drop = 1'b0;
      next_expected_number = -1;
    end else begin
      ready = queue.size() > 0 && gap == 0;
      expect_drop = plan_record[c] && queue.size() == 4;
      if (plan_upstream[c]) begin
        expect_valid = 1'b1;
        expect_data = plan_upstream_data[c];
      end else if (ready) begin
        expect_valid = 1'b1;
        expect_data = queue.pop_front();
      end else begin
        expect_valid = 1'b0;
        expect_data = '0;
      end
      if (!plan_upstream[c] && ready) begin
        gap = Spacing - 1;
      end else if (gap > 0) begin
        gap--;
      end
      if (plan_record[c] && !expect_drop) begin
        queue.push_back(plan_record_data[c]);
      end
      drops += int'(expect_drop);
    end

    if (chain_out_valid !== expect_valid || chain_out_data !== expect_data) begin
      fail(j, $sformatf("chain_out %b %h, expected %b %h", chain_out_valid, chain_out_data,
                        expect_valid, expect_data));
    end
    if (drop_event !== expect_drop) begin
      fail(j, $sformatf("drop_event %b, expected %b", drop_event, expect_drop));
    end
    observed_drops += int'(drop_event === 1'b1);

    // rules checked from the ports alone
    if (!plan_reset[j]) begin
      if (plan_upstream[c]) begin
        passed_upstream++;
        if (chain_out_valid !== 1'b1 || chain_out_data !== plan_upstream_data[c]) begin
          fail(j, "upstream record not passed through");
        end
      end else if (chain_out_valid === 1'b1) begin
        inserted++;
        if (j - last_insert < shortest_spacing) begin
          shortest_spacing = j - last_insert;
        end
        if (j - last_insert < Spacing) begin
          fail(j, $sformatf("local records %0d cycles apart", j - last_insert));
        end
        last_insert = j;
        if (chain_out_data[63:32] !== 32'h10CA_1000) begin
          fail(j, "local record corrupted");
        end else if (next_expected_number >= 0 && int'(chain_out_data[31:0]) < next_expected_number) begin
          fail(j, "local record out of order");
        end
        next_expected_number = int'(chain_out_data[31:0]) + 1;
      end else if (chain_out_data !== 64'd0) begin
        fail(j, "data not zero without valid");
      end
    end else begin
      last_insert = -1000;
    end
  endtask

  // SCENARIOS
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int i = 0; i < 5; i++) begin
      push(1'b0);
      plan_reset[i] = 1'b1;
    end

    // one record per codeword on an idle chain
    for (int k = 0; k < 6; k++) begin
      quiet(271);
      push(1'b1);
    end

    // a burst of one-beat codewords: four wait, the rest drop
    for (int k = 0; k < 12; k++) begin
      push(1'b1);
    end
    quiet(300);

    // upstream held at 1: it always passes, local records wait, then drop
    upstream_percent = 100;
    for (int k = 0; k < 10; k++) begin
      quiet(30);
      push(1'b1);
    end
    upstream_percent = 0;
    quiet(200);

    // a reset with records waiting
    for (int k = 0; k < 3; k++) begin
      push(1'b1);
    end
    quiet(3);
    plan_reset[plan_length - 1] = 1'b1;
    plan_reset[plan_length - 2] = 1'b1;
    push(1'b1);
    quiet(100);

    // random traffic at and above the planned chain load
    while (plan_length < MaxCycles - 800) begin
      upstream_percent = $urandom_range(60);
      for (int k = 0; k < 500; k++) begin
        push($urandom_range(39) == 0);
      end
    end
    upstream_percent = 0;
    quiet(200);

    reset = 1'b1;
    @(negedge clk);
    for (int c = 0; c + 1 < plan_length; c++) begin
      reset = plan_reset[c + 1];
      chain_in_valid = plan_upstream[c];
      chain_in_data = plan_upstream_data[c];
      record_valid = plan_record[c];
      record_data = plan_record_data[c];
      @(negedge clk);
      if (c >= 1) begin
        check_edge(c + 1);
      end
    end

    if (drops != observed_drops) begin
      fail(plan_length, "drop counts differ");
    end
    if (drops < 20 || inserted < 200 || shortest_spacing != Spacing) begin
      fail(plan_length, $sformatf("weak stimulus: %0d drops, %0d inserted, shortest spacing %0d",
                                  drops, inserted, shortest_spacing));
    end
    $display("fme_chain: %0d cycles, %0d local records inserted, %0d upstream passed, %0d dropped, shortest spacing %0d",
             plan_length, inserted, passed_upstream, drops, shortest_spacing);
    if (failures == 0) begin
      $display("PASS fme_chain");
    end else begin
      $display("FAIL fme_chain: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
