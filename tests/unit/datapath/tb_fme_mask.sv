// Unit testbench of fme_mask against a direct model of correction, hexagon tests and commits.
module tb_fme_mask;

  localparam int MaxCycles = 80000;
  localparam int OutLatency = 4;          // input cycle to out_* and the record
  localparam int UpdateLatency = 1;       // input cycle to the image update
  localparam int HitLatency = 2;          // input cycle to the hit register
  localparam int CountLatency = 7;        // last beat to the counters

  logic         clk;
  logic         reset;
  logic [139:0] delayed_data;
  logic [3:0]   delayed_flags;
  logic         delayed_primed;
  logic         error_valid;
  logic [19:0]  error_value;
  logic         error_last;
  logic         uncorrectable;
  logic [17:0]  stage_phase_centre;
  logic [17:0]  stage_voltage_centre;
  logic [17:0]  stage_width;
  logic [17:0]  stage_height;
  logic [11:0]  stage_slope;
  logic [11:0]  stage_weights;
  logic         apply_command;
  logic         counter_clear;
  logic [2:0]   instance_number;
  logic         out_valid;
  logic         out_cw_start;
  logic         out_cw_end;
  logic [19:0]  out_decision;
  logic [1:0]   out_sym_corrected;
  logic         out_uncorrectable;
  logic         out_frame_error;
  logic         apply_pending;
  logic [143:0] hit_counts;
  logic [9:0]   update_valid;
  logic [59:0]  update_phase;
  logic [59:0]  update_voltage;
  logic         record_valid;
  logic [63:0]  record_data;
  logic         codeword_event;
  logic         uncorrectable_event;

  fme_mask dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STIMULUS PLAN
  // Entry c is driven after edge c and sampled by edge c+1.
  typedef struct packed {
    bit           reset;
    bit           primed;
    logic [3:0]   flags;                  // {frame_error, end, start, framed}
    logic [139:0] data;
    bit           error_valid;
    logic [19:0]  error_value;
    bit           error_last;
    bit           uncorrectable;
    logic [17:0]  phase_centre;
    logic [17:0]  voltage_centre;
    logic [17:0]  width;
    logic [17:0]  height;
    logic [11:0]  slope;
    logic [11:0]  weights;
    bit           apply;
    bit           clear;
    logic [2:0]   instance_number;
  } stimulus_t;

  stimulus_t plan [MaxCycles];
  int        plan_length = 0;
  stimulus_t current;
  bit        forced_clear [MaxCycles + 16];

  function automatic logic [5:0] random_bin(int centre, int spread);
    int value;
    value = centre + $urandom_range(2 * spread) - spread;
    if (value < 0) begin
      value = 0;
    end
    if (value > 63) begin
      value = 63;
    end
    return 6'(value);
  endfunction

  // Settings drift at random, so staging changes in mid-codeword too.
  bit drift = 1'b1;

  function automatic void drift_settings();
    if (!drift) begin
      return;
    end
    if ($urandom_range(149) == 0) begin
      int e;
      e = $urandom_range(2);
      current.phase_centre[6*e +: 6] = random_bin(32, 12);
      current.voltage_centre[6*e +: 6] = random_bin(16 + 16 * e, 6);
    end
    if ($urandom_range(149) == 0) begin
      int e;
      e = $urandom_range(2);
      current.width[6*e +: 6] = 6'($urandom_range(63));
      current.height[6*e +: 6] = 6'($urandom_range(20));
      current.slope[4*e +: 4] = 4'($urandom_range(15));
    end
    if ($urandom_range(199) == 0) begin
      current.weights = 12'($urandom);
    end
  endfunction

  function automatic void push_beat(bit primed, logic [3:0] flags, bit beat_error_valid,
                                    logic [19:0] beat_error_value, bit beat_error_last, bit uncorrectable_flag);
    logic [139:0] data;
    drift_settings();
    for (int i = 0; i < 10; i++) begin
      data[2*i +: 2] = 2'($urandom);
      data[20 + 6*i +: 6] = random_bin(32, 24);
      data[80 + 6*i +: 6] = random_bin(32, 30);
    end
    current.reset = 1'b0;
    current.primed = primed;
    current.flags = flags;
    current.data = data;
    current.error_valid = beat_error_valid;
    current.error_value = beat_error_value;
    current.error_last = beat_error_last;
    current.uncorrectable = uncorrectable_flag;
    current.apply = ($urandom_range(399) == 0);
    current.clear = ($urandom_range(2999) == 0) || forced_clear[plan_length];
    plan[plan_length] = current;
    plan_length++;
  endfunction

  function automatic void unframed(int beats, bit primed);
    for (int i = 0; i < beats; i++) begin
      push_beat(primed, primed ? 4'b0000 : 4'($urandom), 1'b0, 20'd0, 1'b0, 1'b0);
    end
  endfunction

  function automatic logic [19:0] random_errors(int percent);
    logic [19:0] value;
    value = '0;
    for (int s = 0; s < 2; s++) begin
      if ($urandom_range(99) < percent) begin
        value[10*s +: 10] = 10'($urandom_range(1023, 1));
      end
    end
    return value;
  endfunction

  // A decoded codeword carries error values on every beat and its verdict on the last.
  function automatic void decoded(int percent, bit verdict);
    int start_cycle;
    start_cycle = plan_length;
    for (int k = 0; k < 272; k++) begin
      push_beat(1'b1, {1'b0, k == 271, k == 0, 1'b1}, 1'b1, random_errors(percent), k == 271, k == 271 && verdict);
    end
    // an apply request close to the codeword start
    if ($urandom_range(3) == 0) begin
      plan[start_cycle + $urandom_range(2) - 1].apply = 1'b1;
    end
    // a counter clear in the cycle the commit lands
    if ($urandom_range(4) == 0) begin
      forced_clear[plan_length - 1 + CountLatency - 1] = 1'b1;
    end
  endfunction

  function automatic void interrupted(int beats);
    for (int k = 0; k < beats; k++) begin
      push_beat(1'b1, {k == beats - 1, k == beats - 1, k == 0, 1'b1}, 1'b0, 20'd0, 1'b0, 1'b0);
    end
  endfunction

  // MODEL
  typedef struct packed {
    bit           valid;
    bit           start;
    bit           last;
    logic [19:0]  decision;
    logic [1:0]   symbols;
    bit           uncorrectable;
    bit           frame_error;
  } beat_out_t;

  beat_out_t   expect_out [MaxCycles + 16];
  logic [9:0]  expect_update [MaxCycles + 16];
  logic [59:0] expect_update_phase [MaxCycles + 16];
  logic [59:0] expect_update_voltage [MaxCycles + 16];
  logic [29:0] expect_hits [MaxCycles + 16];
  bit          check_hits [MaxCycles + 16];
  bit          expect_record_valid [MaxCycles + 16];
  logic [63:0] expect_record [MaxCycles + 16];
  logic [47:0] landing [MaxCycles + 16][3];
  logic [47:0] expect_count [MaxCycles + 16][3];
  bit          expect_pending [MaxCycles + 16];

  function automatic bit hexagon(int phase, int voltage, int phase_centre, int voltage_centre,
                                 int width, int height, int slope);
    int dx;
    int dy;
    dx = phase > phase_centre ? phase - phase_centre : phase_centre - phase;
    dy = voltage > voltage_centre ? voltage - voltage_centre : voltage_centre - voltage;
    return (dy < height) && (dx + (dy * slope) / 8 < width);
  endfunction

  int total_hits = 0;
  int commits = 0;
  int clear_collisions = 0;
  int applies = 0;
  int uncorrectable_commits = 0;

  task automatic build_model();
    bit          pending;
    logic [17:0] working_phase_centre;
    logic [17:0] working_voltage_centre;
    logic [17:0] working_width;
    logic [17:0] working_height;
    logic [11:0] working_slope;
    logic [11:0] working_weights;
    int          tally_clean [3];
    int          tally_corrected [3];
    int          tally_symbols;
    int          tally_changed;
    logic [11:0] codeword_weights;
    logic [11:0] sequence_number;
    logic [47:0] count [3];

    for (int j = 0; j < MaxCycles + 16; j++) begin
      expect_out[j] = '0;
      expect_update[j] = '0;
      expect_update_phase[j] = '0;
      expect_update_voltage[j] = '0;
      check_hits[j] = 1'b0;
      expect_record_valid[j] = 1'b0;
      for (int e = 0; e < 3; e++) begin
        landing[j][e] = '0;
      end
    end

    for (int e = 0; e < 3; e++) begin
      count[e] = '0;
      tally_clean[e] = 0;
      tally_corrected[e] = 0;
    end
    pending = 1'b0;
    sequence_number = '0;
    tally_symbols = 0;
    tally_changed = 0;
    codeword_weights = '0;
    working_phase_centre = '0;
    working_voltage_centre = '0;
    working_width = '0;
    working_height = '0;
    working_slope = '0;
    working_weights = '0;

    // edge j takes the inputs driven after edge j-1
    for (int j = 1; j < plan_length; j++) begin
      stimulus_t in;
      in = plan[j - 1];

      if (plan[j].reset) begin
        // every beat and commit in flight is lost
        pending = 1'b0;
        sequence_number = '0;
        working_phase_centre = '0;
        working_voltage_centre = '0;
        working_width = '0;
        working_height = '0;
        working_slope = '0;
        working_weights = '0;
        for (int k = j; k < j + 16; k++) begin
          expect_out[k] = '0;
          expect_update[k] = '0;
          check_hits[k] = 1'b0;
          expect_record_valid[k] = 1'b0;
          for (int e = 0; e < 3; e++) begin
            landing[k][e] = '0;
          end
        end
        for (int e = 0; e < 3; e++) begin
          count[e] = '0;
          expect_count[j][e] = '0;
        end
        expect_pending[j] = 1'b0;
        continue;
      end

      begin
        bit          live;
        bit          start;
        bit          last;
        logic [19:0] error;
        logic [19:0] decision;
        logic [1:0]  symbols;
        logic [9:0]  changed;
        logic [29:0] hits;
        bit          verdict;

        live = in.primed && in.flags[0];
        start = live && in.flags[1];
        last = live && in.flags[2];

        // apply point on the first beat of a codeword
        if (pending && start) begin
          working_phase_centre = in.phase_centre;
          working_voltage_centre = in.voltage_centre;
          working_width = in.width;
          working_height = in.height;
          working_slope = in.slope;
          working_weights = in.weights;
          pending = 1'b0;
          applies++;
        end else if (in.apply) begin
          pending = 1'b1;
        end
        expect_pending[j] = pending;

        // correction
        error = in.error_valid ? in.error_value : 20'd0;
        decision = in.data[19:0] ^ error;
        for (int s = 0; s < 2; s++) begin
          symbols[s] = error[10*s +: 10] != 10'd0;
        end
        for (int i = 0; i < 10; i++) begin
          changed[i] = error[2*i +: 2] != 2'd0;
        end
        expect_update[j - 1 + UpdateLatency] = changed;
        expect_update_phase[j - 1 + UpdateLatency] = in.data[79:20];
        expect_update_voltage[j - 1 + UpdateLatency] = in.data[139:80];

        // hexagon tests
        for (int e = 0; e < 3; e++) begin
          for (int i = 0; i < 10; i++) begin
            hits[10*e + i] = hexagon(int'(in.data[20 + 6*i +: 6]),
                                     int'(in.data[80 + 6*i +: 6]),
                                     int'(working_phase_centre[6*e +: 6]),
                                     int'(working_voltage_centre[6*e +: 6]),
                                     int'(working_width[6*e +: 6]),
                                     int'(working_height[6*e +: 6]),
                                     int'(working_slope[4*e +: 4]));
          end
        end
        expect_hits[j - 1 + HitLatency] = hits;
        check_hits[j - 1 + HitLatency] = live;

        verdict = last && (in.flags[3] || (in.error_last && in.uncorrectable));
        expect_out[j - 1 + OutLatency].valid = live;
        expect_out[j - 1 + OutLatency].start = start;
        expect_out[j - 1 + OutLatency].last = last;
        expect_out[j - 1 + OutLatency].decision = in.primed ? decision : 20'd0;
        expect_out[j - 1 + OutLatency].symbols = symbols;
        expect_out[j - 1 + OutLatency].uncorrectable = verdict;
        expect_out[j - 1 + OutLatency].frame_error = last && in.flags[3];

        // tallies
        if (live) begin
          if (start) begin
            for (int e = 0; e < 3; e++) begin
              tally_clean[e] = 0;
              tally_corrected[e] = 0;
            end
            tally_symbols = 0;
            tally_changed = 0;
            codeword_weights = working_weights;
          end
          for (int e = 0; e < 3; e++) begin
            for (int i = 0; i < 10; i++) begin
              if (hits[10*e + i]) begin
                total_hits++;
                if (symbols[i / 5]) begin
                  tally_corrected[e]++;
                end else begin
                  tally_clean[e]++;
                end
              end
            end
          end
          tally_symbols += int'(symbols[0]) + int'(symbols[1]);
          for (int i = 0; i < 10; i++) begin
            tally_changed += int'(changed[i]);
          end
        end

        // commit
        if (last) begin
          int weight_clean;
          int weight_corrected;
          int weight_uncorrectable;
          weight_clean = int'(codeword_weights[3:0]);
          weight_corrected = int'(codeword_weights[7:4]);
          weight_uncorrectable = int'(codeword_weights[11:8]);
          for (int e = 0; e < 3; e++) begin
            if (verdict) begin
              landing[j - 1 + CountLatency][e] = 48'(weight_uncorrectable * (tally_clean[e] + tally_corrected[e]));
            end else begin
              landing[j - 1 + CountLatency][e] = 48'(weight_clean * tally_clean[e]) + 48'(weight_corrected * tally_corrected[e]);
            end
          end
          expect_record_valid[j - 1 + OutLatency] = 1'b1;
          expect_record[j - 1 + OutLatency] = {plan[j - 1 + OutLatency - 1].instance_number,
                                               sequence_number,
                                               4'(tally_symbols),
                                               verdict,
                                               in.flags[3],
                                               7'(tally_changed),
                                               12'(tally_clean[2] + tally_corrected[2]),
                                               12'(tally_clean[1] + tally_corrected[1]),
                                               12'(tally_clean[0] + tally_corrected[0])};
          sequence_number++;
          commits++;
          uncorrectable_commits += int'(verdict);
          if (plan[j - 1 + CountLatency - 1].clear) begin
            clear_collisions++;
          end
        end
      end

      // counters: a clear and a landing commit in one cycle leave the commit
      for (int e = 0; e < 3; e++) begin
        count[e] = (in.clear ? 48'd0 : count[e]) + landing[j][e];
        expect_count[j][e] = count[e];
      end
    end
  endtask

  // RUN
  int failures = 0;
  int checked_beats = 0;

  task automatic fail(int edge_number, string message);
    if (failures < 20) begin
      $display("FAIL: edge %0d: %s", edge_number, message);
    end
    failures++;
  endtask

  task automatic check(int j);
    beat_out_t expected;
    expected = expect_out[j];
    if ({out_valid, out_cw_start, out_cw_end, out_decision, out_sym_corrected, out_uncorrectable, out_frame_error}
        !== {expected.valid, expected.start, expected.last, expected.decision, expected.symbols,
             expected.uncorrectable, expected.frame_error}) begin
      fail(j, $sformatf("out %b %b %b %h %b %b %b, expected %b %b %b %h %b %b %b",
                        out_valid, out_cw_start, out_cw_end, out_decision, out_sym_corrected,
                        out_uncorrectable, out_frame_error,
                        expected.valid, expected.start, expected.last, expected.decision,
                        expected.symbols, expected.uncorrectable, expected.frame_error));
    end
    if (codeword_event !== expected.last || uncorrectable_event !== expected.uncorrectable) begin
      fail(j, "codeword or uncorrectable event differs");
    end
    if (update_valid !== expect_update[j]) begin
      fail(j, $sformatf("update_valid %b, expected %b", update_valid, expect_update[j]));
    end
    for (int i = 0; i < 10; i++) begin
      if (expect_update[j][i] && (update_phase[6*i +: 6] !== expect_update_phase[j][6*i +: 6] ||
                                  update_voltage[6*i +: 6] !== expect_update_voltage[j][6*i +: 6])) begin
        fail(j, $sformatf("update bins of UI %0d differ", i));
      end
    end
    if (check_hits[j]) begin
      checked_beats++;
      if (dut.test_hits !== expect_hits[j]) begin
        fail(j, $sformatf("hits %b, expected %b", dut.test_hits, expect_hits[j]));
      end
    end
    if (record_valid !== expect_record_valid[j]) begin
      fail(j, $sformatf("record_valid %b, expected %b", record_valid, expect_record_valid[j]));
    end else if (record_valid && record_data !== expect_record[j]) begin
      fail(j, $sformatf("record %h, expected %h", record_data, expect_record[j]));
    end
    for (int e = 0; e < 3; e++) begin
      if (hit_counts[48*e +: 48] !== expect_count[j][e]) begin
        fail(j, $sformatf("counter %0d is %0d, expected %0d", e, hit_counts[48*e +: 48], expect_count[j][e]));
      end
    end
    if (apply_pending !== expect_pending[j]) begin
      fail(j, $sformatf("apply_pending %b, expected %b", apply_pending, expect_pending[j]));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    current = '0;
    current.instance_number = 3'($urandom);
    current.weights = 12'h321;

    // reset, then stale flags and beats before the buffer is primed
    unframed(4, 1'b0);
    for (int c = 0; c < 4; c++) begin
      plan[c].reset = 1'b1;
    end
    unframed(40, 1'b0);
    unframed(10, 1'b1);

    // first settings applied on the first codeword
    for (int e = 0; e < 3; e++) begin
      current.phase_centre[6*e +: 6] = 6'd32;
      current.voltage_centre[6*e +: 6] = 6'(16 + 16 * e);
      current.width[6*e +: 6] = 6'd20;
      current.height[6*e +: 6] = 6'd10;
      current.slope[4*e +: 4] = 4'd8;
    end
    plan[plan_length - 3].apply = 1'b1;

    // every UI hits every eye with the largest weights, the widest increments
    decoded(0, 1'b0);
    decoded(0, 1'b0);
    drift = 1'b0;
    current.phase_centre = {3{6'd32}};
    current.voltage_centre = {3{6'd32}};
    current.width = {3{6'd63}};
    current.height = {3{6'd63}};
    current.slope = '0;
    current.weights = 12'hFFF;
    plan[plan_length - 5].apply = 1'b1;
    unframed(10, 1'b1);
    decoded(3, 1'b0);
    decoded(3, 1'b1);
    interrupted(200);
    drift = 1'b1;

    while (plan_length < MaxCycles - 1200) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 40) begin
        decoded($urandom_range(10), $urandom_range(4) == 0);
      end else if (choice < 55) begin
        interrupted($urandom_range(271, 2));
      end else if (choice < 70) begin
        // marker stuck at 1, one commit every cycle
        for (int k = 0; k < 40; k++) begin
          push_beat(1'b1, 4'b1111, 1'b0, 20'd0, 1'b0, 1'b0);
          if ($urandom_range(9) == 0) begin
            plan[plan_length - 1].apply = 1'b1;
          end
        end
        plan[plan_length - 20].clear = 1'b1;
      end else if (choice < 90) begin
        unframed($urandom_range(30), 1'b1);
      end else if (choice < 95) begin
        current.instance_number = 3'($urandom);
        unframed(10, 1'b1);
      end else begin
        // core reset in mid-traffic: the buffer is unprimed after it
        decoded(5, 1'b0);
        plan[plan_length - 100].reset = 1'b1;
        plan[plan_length - 99].reset = 1'b1;
        for (int c = plan_length - 99; c < plan_length; c++) begin
          plan[c].primed = 1'b0;
          plan[c].error_valid = 1'b0;
        end
        unframed(20, 1'b0);
        plan[plan_length - 5].apply = 1'b1;
        unframed(10, 1'b1);
      end
    end
    unframed(20, 1'b1);

    build_model();

    // drive plan[c] after edge c and check the outputs of edge c+1
    reset = 1'b1;
    @(negedge clk);
    for (int c = 0; c + 1 < plan_length; c++) begin
      reset = plan[c + 1].reset;
      delayed_primed = plan[c].primed;
      delayed_flags = plan[c].flags;
      delayed_data = plan[c].data;
      error_valid = plan[c].error_valid;
      error_value = plan[c].error_value;
      error_last = plan[c].error_last;
      uncorrectable = plan[c].uncorrectable;
      stage_phase_centre = plan[c].phase_centre;
      stage_voltage_centre = plan[c].voltage_centre;
      stage_width = plan[c].width;
      stage_height = plan[c].height;
      stage_slope = plan[c].slope;
      stage_weights = plan[c].weights;
      apply_command = plan[c].apply;
      counter_clear = plan[c].clear;
      instance_number = plan[c].instance_number;
      @(negedge clk);
      if (c >= 4) begin
        check(c + 1);
      end
    end

    if (commits < 500 || clear_collisions < 10 || applies < 20 || total_hits < 100000 || uncorrectable_commits < 50) begin
      fail(plan_length, $sformatf("weak stimulus: %0d commits, %0d clear collisions, %0d applies, %0d hits",
                                  commits, clear_collisions, applies, total_hits));
    end
    $display("fme_mask: %0d cycles, %0d beats tested, %0d hits, %0d commits (%0d uncorrectable), %0d applies, %0d clears on a commit",
             plan_length, checked_beats, total_hits, commits, uncorrectable_commits, applies, clear_collisions);
    if (failures == 0) begin
      $display("PASS fme_mask");
    end else begin
      $display("FAIL fme_mask: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
