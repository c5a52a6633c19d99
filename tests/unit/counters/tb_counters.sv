`timescale 1ns / 1ps

module tb_counters;

  // CLOCKS
  // The pclk period is offset by up to 20 ps from the seed, so the phase
  // between the two clocks drifts from one trial to the next.
  // Each clock waits out its last picosecond separately, so that a bench
  // process resuming from a delay in the time step of an edge always runs
  // before the toggle. Verilator otherwise lets an edge wait begun after the
  // toggle take that edge from every always block on the clock.
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  longint      clk_rises = 0;
  int          seed;
  int unsigned random_state;

  // The bench draws from its own generator, so a seed gives the same run in
  // every simulator.
  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % range;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'(seed) * 32'd2654435761;
    #(draw(889) * 0.001);
    forever begin
      #0.444;
      #0.001 clk = ~clk;
      clk_rises += clk;
    end
  end

  initial begin
    real half_period;
    #0.001;
    half_period = 2.5 + real'(int'(draw(41)) - 20) * 0.0005;
    #(draw(5000) * 0.001);
    forever begin
      #(half_period - 0.001);
      #0.001 pclk = ~pclk;
    end
  end

  // DUT
  logic         reset = 1'b1;
  logic         apb_reset = 1'b1;
  logic         core_in_reset = 1'b1;

  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [13:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         request;
  logic [13:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         request_write;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;

  logic         enable;
  logic [2:0]   instance_number;
  logic [17:0]  stage_phase_centre;
  logic [17:0]  stage_voltage_centre;
  logic [17:0]  stage_width;
  logic [17:0]  stage_height;
  logic [11:0]  stage_slope;
  logic [11:0]  stage_weights;
  logic         apply_command;
  logic         counter_clear;
  logic         clear_command;
  logic         stat_clear;
  logic         apply_pending;
  logic [143:0] hit_counts;
  logic         codeword_event;
  logic         uncorrectable_event;
  logic         read_request;
  logic [10:0]  read_index;

  logic [139:0] delayed_data = '0;
  logic [3:0]   delayed_flags = '0;       // {frame_error, end, start, framed}
  logic         delayed_primed = 1'b0;
  logic         out_valid;
  logic         out_cw_start;
  logic         out_cw_end;
  logic [19:0]  out_decision;
  logic [1:0]   out_sym_corrected;
  logic         out_uncorrectable;
  logic         out_frame_error;
  logic [9:0]   update_valid;
  logic [59:0]  update_phase;
  logic [59:0]  update_voltage;
  logic         record_valid;
  logic [63:0]  record_data;

  fme_apb u_apb (
    .pclk           (pclk),
    .reset          (apb_reset),
    .core_in_reset  (core_in_reset),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  fme_regs u_regs (
    .clk                  (clk),
    .reset                (reset),
    .request              (request),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .request_write        (request_write),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .enable               (enable),
    .instance_number      (instance_number),
    .stage_phase_centre   (stage_phase_centre),
    .stage_voltage_centre (stage_voltage_centre),
    .stage_width          (stage_width),
    .stage_height         (stage_height),
    .stage_slope          (stage_slope),
    .stage_weights        (stage_weights),
    .apply_command        (apply_command),
    .counter_clear        (counter_clear),
    .clear_command        (clear_command),
    .stat_clear           (stat_clear),
    .framed               (1'b0),
    .apply_pending        (apply_pending),
    .clear_busy           (1'b0),
    .codeword_event       (codeword_event),
    .uncorrectable_event  (uncorrectable_event),
    .frame_error_event    (1'b0),
    .missing_marker_event (1'b0),
    .chain_drop_event     (1'b0),
    .hit_counts           (hit_counts),
    .drop_counts          (64'd0),
    .read_request         (read_request),
    .read_index           (read_index),
    .read_done            (1'b0),
    .read_data            (32'd0)
  );

  fme_mask u_mask (
    .clk                  (clk),
    .reset                (reset),
    .delayed_data         (delayed_data),
    .delayed_flags        (delayed_flags),
    .delayed_primed       (delayed_primed),
    .error_valid          (1'b0),
    .error_value          (20'd0),
    .error_last           (1'b0),
    .uncorrectable        (1'b0),
    .stage_phase_centre   (stage_phase_centre),
    .stage_voltage_centre (stage_voltage_centre),
    .stage_width          (stage_width),
    .stage_height         (stage_height),
    .stage_slope          (stage_slope),
    .stage_weights        (stage_weights),
    .apply_command        (apply_command),
    .counter_clear        (counter_clear),
    .instance_number      (instance_number),
    .out_valid            (out_valid),
    .out_cw_start         (out_cw_start),
    .out_cw_end           (out_cw_end),
    .out_decision         (out_decision),
    .out_sym_corrected    (out_sym_corrected),
    .out_uncorrectable    (out_uncorrectable),
    .out_frame_error      (out_frame_error),
    .apply_pending        (apply_pending),
    .hit_counts           (hit_counts),
    .update_valid         (update_valid),
    .update_phase         (update_phase),
    .update_voltage       (update_voltage),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .codeword_event       (codeword_event),
    .uncorrectable_event  (uncorrectable_event)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL at %0t ps: %s", $time, what);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL tb_counters: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    #4_000_000;
    $display("FAIL watchdog at %0t ps", $time);
    $display("BENCH FAIL tb_counters: watchdog");
    $finish;
  end

  // ADDRESSES
  localparam logic [13:0] CodewordsAddress = 14'h0010;
  localparam logic [13:0] CommandAddress = 14'h0008;
  localparam logic [13:0] WeightsAddress = 14'h0070;

  function automatic logic [13:0] hits_low_address(input int eye);
    return 14'(14'h0080 + 8 * eye);
  endfunction

  function automatic logic [13:0] hits_high_address(input int eye);
    return 14'(14'h0084 + 8 * eye);
  endfunction

  // COMMIT BEATS
  // Every commit is a clean codeword of one beat, flagged as a marker stuck at
  // 1 would flag it, so a stream lands one commit in every cycle. Eye e gets
  // hits[e] UIs on its centre, and the other UIs hit no eye.
  localparam logic [3:0] CommitFlags = 4'b0111;

  int          hits [3];
  int          weight;
  logic [47:0] increment [3];
  int          carry_commit [3];         // commit of a stream that carries into bit 32

  function automatic logic [5:0] centre(input int eye);
    return 6'(8 + 20 * eye);
  endfunction

  function automatic logic [139:0] commit_data();
    logic [139:0] data;
    int           ui;
    data = '0;
    for (int i = 0; i < 10; i++) begin
      data[20 + 6*i +: 6] = 6'd63;
      data[80 + 6*i +: 6] = 6'd0;
    end
    ui = 0;
    for (int e = 0; e < 3; e++) begin
      for (int n = 0; n < hits[e]; n++) begin
        data[20 + 6*ui +: 6] = centre(e);
        data[80 + 6*ui +: 6] = centre(e);
        ui++;
      end
    end
    return data;
  endfunction

  // CYCLE COUNT AND REFERENCE COUNTERS
  // Nothing fixes the number of edges from a beat to its commit, so that
  // latency is measured once and then held constant by the comparison in
  // every cycle below.
  longint      cycle = 0;                // clk rising edges so far
  bit          model_on = 1'b0;
  int          hit_latency;
  int          codeword_latency;
  int          ring_hits [64];
  int          ring_codewords [64];
  logic [47:0] model_hits [3];
  logic [31:0] model_codewords;
  longint      hits_carry_edge [3];      // last edge that changed bits 47:32
  longint      codewords_wrap_edge;      // last edge that changed bits 31:16
  int          pending = 0;              // counter updates sampled but not yet landed

  always @(posedge clk) begin
    logic [47:0] before_hits;
    logic [31:0] before_codewords;
    cycle = cycle + 1;
    if (model_on) begin
      if (delayed_flags == CommitFlags && delayed_primed) begin
        ring_hits[(cycle + hit_latency) % 64] += 1;
        ring_codewords[(cycle + codeword_latency) % 64] += 1;
        pending += 2;
      end
      for (int e = 0; e < 3; e++) begin
        before_hits = model_hits[e];
        model_hits[e] = model_hits[e] + 48'(ring_hits[cycle % 64]) * increment[e];
        if (model_hits[e][47:32] != before_hits[47:32]) begin
          hits_carry_edge[e] = cycle;
        end
      end
      before_codewords = model_codewords;
      model_codewords = model_codewords + 32'(ring_codewords[cycle % 64]);
      if (model_codewords[31:16] != before_codewords[31:16]) begin
        codewords_wrap_edge = cycle;
      end
      pending -= ring_hits[cycle % 64] + ring_codewords[cycle % 64];
      ring_hits[cycle % 64] = 0;
      ring_codewords[cycle % 64] = 0;
    end
  end

  // ACCESS MONITOR
  // The core performs an access in the cycle that ends with the edge raising
  // acknowledge, and holds the data read beside it. The model values of that
  // cycle are what the access must return.
  logic        acknowledge_before = 1'b0;
  logic [47:0] cycle_hits [3];
  logic [31:0] cycle_codewords;
  int          accesses = 0;
  longint      access_edge [4];
  logic [47:0] access_hits [4][3];
  logic [31:0] access_codewords [4];
  longint      model_checks = 0;

  always @(negedge clk) begin
    if (model_on) begin
      if (acknowledge === 1'b1 && acknowledge_before === 1'b0 && accesses < 4) begin
        access_edge[accesses] = cycle;
        for (int e = 0; e < 3; e++) begin
          access_hits[accesses][e] = cycle_hits[e];
        end
        access_codewords[accesses] = cycle_codewords;
        accesses++;
      end
      for (int e = 0; e < 3; e++) begin
        if (hit_counts[48*e +: 48] !== model_hits[e]) begin
          fail($sformatf("hit counter %0d is %h, reference %h", e, hit_counts[48*e +: 48],
                         model_hits[e]));
        end
      end
      if (u_regs.codewords !== model_codewords) begin
        fail($sformatf("CODEWORDS counter is %h, reference %h", u_regs.codewords, model_codewords));
      end
      model_checks++;
      for (int e = 0; e < 3; e++) begin
        cycle_hits[e] = model_hits[e];
      end
      cycle_codewords = model_codewords;
    end
    acknowledge_before = acknowledge;
  end

  // STREAM DRIVER
  // Beats are driven after the falling edge for the next rising edge.
  bit     stream_on = 1'b0;
  longint stream_first;                  // edge that samples the first commit
  longint stream_last = 64'h7FFF_FFFF_FFFF_FFFF;
  longint stream_started;

  always @(negedge clk) begin
    if (stream_on && cycle + 1 >= stream_first && cycle + 1 <= stream_last) begin
      if (delayed_flags != CommitFlags) begin
        stream_started = cycle + 1;
      end
      delayed_flags = CommitFlags;
    end else begin
      delayed_flags = 4'b0000;
    end
  end

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (pending != 0 || delayed_flags != 4'b0000) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("commits never settle");
        break;
      end
    end
  endtask

  task automatic single_commit(output longint sample_edge);
    wait_quiet();
    sample_edge = cycle + 3;
    stream_first = sample_edge;
    stream_last = sample_edge;
    stream_on = 1'b1;
    while (cycle < sample_edge) begin
      @(negedge clk);
    end
    stream_on = 1'b0;
    stream_last = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic deposit_hits(input logic [47:0] value);
    @(negedge clk);
    #0.1;
    u_mask.g_counter[0].count = value;
    u_mask.g_counter[1].count = value;
    u_mask.g_counter[2].count = value;
    for (int e = 0; e < 3; e++) begin
      model_hits[e] = value;
      cycle_hits[e] = value;
    end
  endtask

  // A deposit leaves the flag that carries CODEWORDS into its upper half
  // alone, so it is made only while the low half is not all ones, where that
  // flag is 0.
  task automatic deposit_codewords(input logic [31:0] value);
    @(negedge clk);
    #0.1;
    if (model_codewords[15:0] == 16'hFFFF) begin
      fail("CODEWORDS deposit with the low half at all ones");
    end
    u_regs.codewords = value;
    model_codewords = value;
    cycle_codewords = value;
  endtask

  // APB MASTER
  // A transfer starts 0.2 ns after a pclk edge, and the task returns at the
  // same point after the completing edge with apb_sel still high, so a
  // following transfer can go out without an idle cycle.
  task automatic apb_transfer(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output longint setup_cycle,
                              output longint done_cycle);
    int waited;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    setup_cycle = cycle;
    @(posedge pclk);
    #0.2;
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready) begin
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("transfer to %h never completes", address));
        break;
      end
    end
    rdata = apb_rdata;
    done_cycle = cycle;
    if (apb_slverr !== 1'b0) begin
      fail($sformatf("transfer to %h completes with apb_slverr", address));
    end
    if (write && apb_rdata !== 32'd0) begin
      fail($sformatf("write to %h returns %h", address, apb_rdata));
    end
    #0.2;
  endtask

  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    longint      setup_cycle;
    longint      done_cycle;
    @(posedge pclk);
    #0.2;
    apb_transfer(1'b1, address, data, rdata, setup_cycle, done_cycle);
    apb_idle();
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] rdata;
    longint      setup_cycle;
    longint      done_cycle;
    @(posedge pclk);
    #0.2;
    apb_transfer(1'b0, address, 32'd0, rdata, setup_cycle, done_cycle);
    apb_idle();
    if (rdata !== value) begin
      fail($sformatf("%s: read of %h gives %h, expected %h", what, address, rdata, value));
    end
  endtask

  // TRIAL TIMING
  // A trial takes a pclk edge as its reference, predicts the clk edge of the
  // read's access from the clock times and starts the commit stream so that
  // the carry lands at the target offset from it. The first read goes out as
  // few pclk edges later as the stream allows. The offset reached is measured
  // from the access afterwards, and a trial that misses its target is repeated.
  localparam int Margin = 8;             // clk edges swept beyond both transfers
  localparam int MaxTries = 6;

  longint last_clk_rise = 0;             // ps
  longint clk_period = 0;
  longint pclk_period = 0;
  longint last_pclk_rise = 0;
  int     access_delay = 0;              // first clk edge after the request rises to the access, last seen

  // The time goes through a real variable, since Verilator evaluates
  // $realtime inside an expression in whole nanoseconds.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  always @(posedge clk) begin
    clk_period = now_ps() - last_clk_rise;
    last_clk_rise = now_ps();
  end

  always @(posedge pclk) begin
    pclk_period = now_ps() - last_pclk_rise;
    last_pclk_rise = now_ps();
  end

  // Called at the reference pclk edge. The request rises lead pclk edges
  // later and is first seen by the clk edge after that.
  task automatic aim(input bit with_stream, input int target, input int commits, input int latency,
                     output int lead, output longint request_edge, output longint carry_edge);
    longint reference_time;
    reference_time = now_ps();
    lead = 1;
    forever begin
      request_edge = cycle + (reference_time + lead * pclk_period - last_clk_rise) / clk_period + 1;
      carry_edge = request_edge + access_delay + target;
      stream_first = carry_edge - latency - (commits - 1);
      if (!with_stream || stream_first >= cycle + 3 || lead >= 20) begin
        break;
      end
      lead++;
    end
    if (with_stream) begin
      if (stream_first < cycle + 3) begin
        fail($sformatf("no lead places the stream for offset %0d", target));
      end
      stream_on = 1'b1;
    end
  endtask

  task automatic wait_handshake_idle();
    while (request || acknowledge) begin
      @(posedge pclk);
    end
    repeat (3) @(posedge pclk);
  endtask
  longint lo_setup;
  longint lo_edge;
  longint lo_done;
  longint hi_setup;
  longint hi_done;
  logic [15:0] captured [3];             // HITS_HI_e as the last low read left it

  int     pair_count = 0;
  int     pair_count_eye [3];
  int     region_count [5];
  int     codewords_count = 0;

  // One HITS_LO_e, HITS_HI_e pair, with the carry of eye e aimed at the
  // target offset from the low read's access. Returns the offset reached.
  task automatic pair_trial(input int eye, input logic [47:0] base, input int gap, input int target,
                            input bit with_stream, output int offset);
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic [47:0] expected;
    longint      request_edge;
    longint      carry_edge;
    int          lead;
    int          region;

    wait_quiet();
    deposit_hits(base);
    hits_carry_edge[eye] = -1;
    wait_handshake_idle();
    aim(with_stream, target, carry_commit[eye], hit_latency, lead, request_edge, carry_edge);
    repeat (lead - 1) @(posedge pclk);
    #0.2;

    accesses = 0;
    apb_transfer(1'b0, hits_low_address(eye), 32'd0, low_data, lo_setup, lo_done);
    if (gap > 0) begin
      apb_idle();
      repeat (gap) @(posedge pclk);
      #0.2;
    end
    apb_transfer(1'b0, hits_high_address(eye), 32'd0, high_data, hi_setup, hi_done);
    apb_idle();
    while (with_stream && cycle <= carry_edge) begin
      @(negedge clk);
    end
    stream_on = 1'b0;

    if (accesses != 2) begin
      fail($sformatf("pair on eye %0d: %0d accesses seen, expected 2", eye, accesses));
      offset = -1000;
      return;
    end
    lo_edge = access_edge[0];
    access_delay = int'(lo_edge - request_edge);
    expected = access_hits[0][eye];
    if (low_data !== expected[31:0] || high_data !== {16'd0, expected[47:32]}) begin
      fail($sformatf("eye %0d base %h gap %0d offset %0d: pair reads %h %h, expected %h %h",
                     eye, base, gap, int'(hits_carry_edge[eye] - lo_edge), high_data, low_data,
                     {16'd0, expected[47:32]}, expected[31:0]));
    end
    captured[eye] = expected[47:32];
    if (!with_stream) begin
      offset = 0;
      return;
    end

    if (stream_started != stream_first) begin
      fail($sformatf("stream started at edge %0d, planned %0d", stream_started, stream_first));
    end
    if (hits_carry_edge[eye] != carry_edge) begin
      fail($sformatf("carry of eye %0d at edge %0d, planned %0d", eye, hits_carry_edge[eye],
                     carry_edge));
    end
    offset = int'(carry_edge - lo_edge);
    if (carry_edge <= lo_setup) begin
      region = 0;
    end else if (carry_edge <= lo_done) begin
      region = 1;
    end else if (carry_edge <= hi_setup) begin
      region = 2;
    end else if (carry_edge <= hi_done) begin
      region = 3;
    end else begin
      region = 4;
    end
    region_count[region]++;
    pair_count++;
    pair_count_eye[eye]++;
  endtask

  // One CODEWORDS read with its 32-bit wrap aimed at the target offset.
  task automatic codewords_trial(input int target, input bit with_stream, output int offset);
    logic [31:0] data;
    longint      request_edge;
    longint      wrap_edge;
    longint      setup_cycle;
    longint      done_cycle;
    int          lead;

    wait_quiet();
    deposit_codewords(32'hFFFF_FFF0);
    codewords_wrap_edge = -1;
    wait_handshake_idle();
    aim(with_stream, target, 16, codeword_latency, lead, request_edge, wrap_edge);
    repeat (lead - 1) @(posedge pclk);
    #0.2;

    accesses = 0;
    apb_transfer(1'b0, CodewordsAddress, 32'd0, data, setup_cycle, done_cycle);
    apb_idle();
    while (with_stream && cycle <= wrap_edge) begin
      @(negedge clk);
    end
    stream_on = 1'b0;

    if (accesses != 1) begin
      fail($sformatf("CODEWORDS read: %0d accesses seen, expected 1", accesses));
      offset = -1000;
      return;
    end
    lo_setup = setup_cycle;
    lo_edge = access_edge[0];
    lo_done = done_cycle;
    access_delay = int'(lo_edge - request_edge);
    if (data !== access_codewords[0]) begin
      fail($sformatf("CODEWORDS offset %0d: read %h, expected %h",
                     int'(codewords_wrap_edge - lo_edge), data, access_codewords[0]));
    end
    if (!with_stream) begin
      offset = 0;
      return;
    end
    if (stream_started != stream_first || codewords_wrap_edge != wrap_edge) begin
      fail($sformatf("CODEWORDS wrap at edge %0d, planned %0d", codewords_wrap_edge, wrap_edge));
    end
    offset = int'(wrap_edge - lo_edge);
    codewords_count++;
  endtask

  // SEQUENCE
  localparam int Slots = 160;

  function automatic logic [47:0] base_value(input int index);
    return (index == 0) ? 48'h0000_FFFF_FFF0 : 48'hFFFF_FFFF_FFF0;
  endfunction

  function automatic int gap_cycles(input int index);
    return (index < 4) ? index : 5;
  endfunction

  bit covered [Slots];

  initial begin
    int          offset;
    int          low;
    int          high;
    int          tries;
    longint      sample_edge;
    logic [47:0] start_hits [3];
    logic [31:0] codewords_before;
    bit          short_sweep;
    int          rotation;
    int          mirror;

    // configuration from the seed
    #0.002;
    // Each eye gets its own increment, so a read of the wrong counter shows.
    weight = 4 + int'(draw(12));
    rotation = int'(draw(3));
    mirror = int'(draw(2));
    for (int e = 0; e < 3; e++) begin
      hits[e] = 1 + (mirror ? 2 - (e + rotation) % 3 : (e + rotation) % 3);
      increment[e] = 48'(weight * hits[e]);
      carry_commit[e] = (16 + weight * hits[e] - 1) / (weight * hits[e]);
    end
    delayed_data = commit_data();
    $display("seed %0d: clean weight %0d, hits per commit %0d %0d %0d", seed, weight, hits[0],
             hits[1], hits[2]);

    // RESET
    #30;
    @(negedge clk);
    reset = 1'b0;
    delayed_primed = 1'b1;
    @(negedge pclk);
    apb_reset = 1'b0;
    core_in_reset = 1'b0;
    repeat (4) @(posedge pclk);

    // SETTINGS
    // Eye e is a square of 3 x 3 bins on its own centre.
    for (int e = 0; e < 3; e++) begin
      write_register(14'(14'h0040 + 16 * e), {18'd0, centre(e), 2'd0, centre(e)});
      write_register(14'(14'h0044 + 16 * e), 32'h0000_0202);
    end
    write_register(WeightsAddress, 32'(weight));
    write_register(CommandAddress, 32'h1);
    repeat (4) @(negedge clk);
    single_commit(sample_edge);
    repeat (30) @(negedge clk);
    expect_register(14'h000C, 32'd0, "STATUS after the apply");

    // COMMIT LATENCY
    for (int e = 0; e < 3; e++) begin
      start_hits[e] = hit_counts[48*e +: 48];
    end
    codewords_before = u_regs.codewords;
    hit_latency = -1;
    codeword_latency = -1;
    single_commit(sample_edge);
    repeat (40) begin
      if (hit_latency < 0 && hit_counts[47:0] != start_hits[0]) begin
        hit_latency = int'(cycle - sample_edge);
      end
      if (codeword_latency < 0 && u_regs.codewords != codewords_before) begin
        codeword_latency = int'(cycle - sample_edge);
      end
      @(negedge clk);
    end
    for (int e = 0; e < 3; e++) begin
      if (hit_counts[48*e +: 48] !== start_hits[e] + increment[e]) begin
        fail($sformatf("a commit adds %h to counter %0d, expected %h", hit_counts[48*e +: 48] - start_hits[e],
                       e, increment[e]));
      end
    end
    if (u_regs.codewords !== codewords_before + 32'd1) begin
      fail("a commit does not add one to CODEWORDS");
    end
    $display("a commit reaches the hit counters %0d and CODEWORDS %0d edges after its beat",
             hit_latency, codeword_latency);
    if (hit_latency < 1 || hit_latency > 30 || codeword_latency < 1 || codeword_latency > 30) begin
      fail($sformatf("commit latency %0d, CODEWORDS latency %0d", hit_latency, codeword_latency));
      $display("BENCH FAIL tb_counters: no commit reaches the counters");
      $finish;
    end
    for (int e = 0; e < 3; e++) begin
      model_hits[e] = hit_counts[48*e +: 48];
      cycle_hits[e] = model_hits[e];
      captured[e] = 16'd0;
    end
    model_codewords = u_regs.codewords;
    cycle_codewords = model_codewords;
    model_on = 1'b1;

    // HITS_HI before any capture
    for (int e = 0; e < 3; e++) begin
      expect_register(hits_high_address(e), 32'd0, "HITS_HI after reset");
    end

    // CODEWORDS ACROSS ITS WRAP
    // The window runs from Margin edges before the read's setup cycle to
    // Margin edges after its completion.
    low = 1000;
    high = -1000;
    for (int n = 0; n < 4; n++) begin
      codewords_trial(0, 1'b0, offset);
      low = (int'(lo_setup - lo_edge) - Margin < low) ? int'(lo_setup - lo_edge) - Margin : low;
      high = (int'(lo_done - lo_edge) + Margin > high) ? int'(lo_done - lo_edge) + Margin : high;
    end
    for (int s = 0; s < Slots; s++) begin
      covered[s] = 1'b0;
    end
    for (int target = low; target <= high; target++) begin
      tries = 0;
      while (!covered[target - low] && tries < MaxTries) begin
        codewords_trial(target, 1'b1, offset);
        if (offset >= low && offset <= high) begin
          covered[offset - low] = 1'b1;
        end
        tries++;
      end
      if (!covered[target - low]) begin
        fail($sformatf("CODEWORDS wrap never reached offset %0d", target));
      end
    end
    $display("CODEWORDS: %0d reads with the wrap at offsets %0d to %0d from the access", codewords_count,
             low, high);

    // HITS PAIRS
    // Icarus runs a few hundred times slower, so +short sweeps one gap for
    // each eye and base, which still takes every gap once.
    short_sweep = $test$plusargs("short");
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 3; e++) begin
        for (int g = 0; g < 5; g++) begin
          if (short_sweep && g != (e + 2 * b) % 5) begin
            continue;
          end
          low = 1000;
          high = -1000;
          for (int n = 0; n < 3; n++) begin
            pair_trial(e, base_value(b), gap_cycles(g), 0, 1'b0, offset);
            low = (int'(lo_setup - lo_edge) - Margin < low) ? int'(lo_setup - lo_edge) - Margin : low;
            high = (int'(hi_done - lo_edge) + Margin > high) ? int'(hi_done - lo_edge) + Margin : high;
          end
          if (high - low >= Slots) begin
            fail($sformatf("window %0d to %0d too wide", low, high));
            high = low + Slots - 1;
          end
          for (int s = 0; s < Slots; s++) begin
            covered[s] = 1'b0;
          end
          for (int target = low; target <= high; target++) begin
            tries = 0;
            while (!covered[target - low] && tries < MaxTries) begin
              pair_trial(e, base_value(b), gap_cycles(g), target, 1'b1, offset);
              if (offset >= low && offset <= high) begin
                covered[offset - low] = 1'b1;
              end
              tries++;
            end
            if (!covered[target - low]) begin
              fail($sformatf("eye %0d base %h gap %0d: carry never reached offset %0d", e, base_value(b),
                             gap_cycles(g), target));
            end
          end
          $display("eye %0d base %h gap %0d: carry swept over offsets %0d to %0d", e, base_value(b),
                   gap_cycles(g), low, high);
        end

        // every eye keeps its own capture
        for (int other = 0; other < 3; other++) begin
          expect_register(hits_high_address(other), {16'd0, captured[other]}, "HITS_HI of each eye");
        end
      end
    end

    // SUMMARY
    wait_quiet();
    if (cycle != clk_rises) begin
      fail($sformatf("%0d clk rising edges generated, %0d seen", clk_rises, cycle));
    end
    $display("pairs checked: %0d (eye 0: %0d, eye 1: %0d, eye 2: %0d)", pair_count, pair_count_eye[0],
             pair_count_eye[1], pair_count_eye[2]);
    $display("carry before the low read: %0d, during it: %0d, between the reads: %0d, during the high read: %0d, after: %0d",
             region_count[0], region_count[1], region_count[2], region_count[3], region_count[4]);
    $display("CODEWORDS reads checked: %0d, counter compared with the reference in %0d cycles",
             codewords_count, model_checks);
    for (int r = 0; r < 5; r++) begin
      if (region_count[r] == 0) begin
        fail($sformatf("no pair with its carry in region %0d", r));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS tb_counters: %0d pairs and %0d CODEWORDS reads checked", pair_count,
               codewords_count);
    end else begin
      $display("BENCH FAIL tb_counters: %0d errors", errors);
    end
    $finish;
  end

endmodule
