// Unit bench of the eye image: queues, read-modify-write, sweep and image reads.
`timescale 1ns / 1ps

module tb_eye;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.4445 clk = ~clk;

  logic        reset;
  logic [9:0]  update_valid;
  logic [59:0] update_phase;
  logic [59:0] update_voltage;
  logic        clear_command;
  logic        stat_clear;
  logic        read_request;
  logic [10:0] read_index;
  logic        read_done;
  logic [31:0] read_data;
  logic        clear_busy;
  logic [63:0] drop_counts;

  fme_eye u_dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .update_valid   (update_valid),
    .update_phase   (update_phase),
    .update_voltage (update_voltage),
    .clear_command  (clear_command),
    .stat_clear     (stat_clear),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_done      (read_done),
    .read_data      (read_data),
    .clear_busy     (clear_busy),
    .drop_counts    (drop_counts)
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    $display("FAIL at cycle %0d: %s", cycle, what);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL tb_eye: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // REFERENCE IMAGE
  int expected [64][64];

  task automatic expect_clear();
    for (int p = 0; p < 64; p++) begin
      for (int v = 0; v < 64; v++) begin
        expected[p][v] = 0;
      end
    end
  endtask

  task automatic expect_count(input int phase, input int voltage);
    if (expected[phase][voltage] < 65535) begin
      expected[phase][voltage]++;
    end
  endtask

  // SRAM ACCESS FROM THE BENCH
  task automatic preload(input int tile, input int address, input logic [63:0] value);
    case (tile)
      0: u_dut.u_eye0.u_macro.mem[address] = value;
      1: u_dut.u_eye1.u_macro.mem[address] = value;
      2: u_dut.u_eye2.u_macro.mem[address] = value;
      default: u_dut.u_eye3.u_macro.mem[address] = value;
    endcase
  endtask

  function automatic logic [63:0] peek(input int tile, input int address);
    case (tile)
      0: return u_dut.u_eye0.u_macro.mem[address];
      1: return u_dut.u_eye1.u_macro.mem[address];
      2: return u_dut.u_eye2.u_macro.mem[address];
      default: return u_dut.u_eye3.u_macro.mem[address];
    endcase
  endfunction

  // BEATS
  // One beat of up to ten changed UIs, driven between clock edges.
  int beat_phase [10];
  int beat_voltage [10];

  task automatic drive_beat(input logic [9:0] valid);
    @(negedge clk);
    update_valid = valid;
    for (int i = 0; i < 10; i++) begin
      update_phase[6*i +: 6] = 6'(beat_phase[i]);
      update_voltage[6*i +: 6] = 6'(beat_voltage[i]);
    end
    @(posedge clk);
    #0.05;
    update_valid = '0;
    update_phase = {60{1'bx}};
    update_voltage = {60{1'bx}};
  endtask

  task automatic send_one(input int phase, input int voltage);
    beat_phase[0] = phase;
    beat_voltage[0] = voltage;
    drive_beat(10'b1);
  endtask

  // IMAGE READS
  // Drives the read port as the register file does: the request drops in the
  // cycle after read_done.
  int read_latency;

  task automatic read_pair(input int index, output logic [31:0] value);
    int start;
    @(negedge clk);
    read_request = 1'b1;
    read_index = 11'(index);
    start = cycle;
    do begin
      @(posedge clk);
      #0.05;
      if (cycle - start > 2000) begin
        fail($sformatf("image read %0d never completes", index));
        break;
      end
    end while (!read_done);
    value = read_data;
    read_latency = cycle - start;
    read_request = 1'b0;
    read_index = 'x;
    @(posedge clk);
    #0.05;
    if (read_done) begin
      fail("read_done longer than one cycle");
    end
  endtask

  task automatic check_bin(input int phase, input int voltage, input string what);
    logic [31:0] value;
    int index;
    int got;
    index = phase * 32 + voltage / 2;
    read_pair(index, value);
    got = (voltage % 2 == 1) ? int'(value[31:16]) : int'(value[15:0]);
    if (got != expected[phase][voltage]) begin
      fail($sformatf("%s: bin (%0d,%0d) reads %0d, expected %0d", what, phase, voltage, got,
                     expected[phase][voltage]));
    end
  endtask

  // Takes a bin's count from the image into the reference, for bins whose
  // drops the bench does not predict.
  task automatic adopt_bin(input int phase, input int voltage, output int got);
    logic [31:0] pair;
    read_pair(phase * 32 + voltage / 2, pair);
    got = (voltage % 2 == 1) ? int'(pair[31:16]) : int'(pair[15:0]);
    expected[phase][voltage] = got;
  endtask

  task automatic check_image(input string what);
    logic [31:0] value;
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < 2048; index++) begin
      read_pair(index, value);
      if (int'(value[15:0]) != expected[index / 32][2 * (index % 32)]
          || int'(value[31:16]) != expected[index / 32][2 * (index % 32) + 1]) begin
        if (mismatches < 8) begin
          fail($sformatf("%s: word %0d reads %h, expected %04h_%04h", what, index, value,
                         16'(expected[index / 32][2 * (index % 32) + 1]),
                         16'(expected[index / 32][2 * (index % 32)])));
        end
        mismatches++;
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%s: %0d words wrong in all", what, mismatches));
    end
  endtask

  // IDLE
  function automatic bit tiles_idle();
    return u_dut.u_tile0.count == 0 && u_dut.u_tile1.count == 0 && u_dut.u_tile2.count == 0
        && u_dut.u_tile3.count == 0 && u_dut.in_flight == 4'd0 && !clear_busy
        && u_dut.u_tile0.arrival_valid == 0 && u_dut.u_tile1.arrival_valid == 0
        && u_dut.u_tile2.arrival_valid == 0 && u_dut.u_tile3.arrival_valid == 0;
  endfunction

  task automatic wait_idle();
    int quiet;
    int start;
    quiet = 0;
    start = cycle;
    while (quiet < 3) begin
      @(posedge clk);
      #0.05;
      quiet = tiles_idle() ? quiet + 1 : 0;
      if (cycle - start > 5000) begin
        fail("tiles never go idle");
        break;
      end
    end
  endtask

  // MONITORS
  // Update writes are every SRAM write outside the sweep, and a sweep must
  // never see one.
  int update_writes [4];
  int sweep_writes [4];
  bit sweep_started;
  int writes_before_sweep [4][256];

  always @(posedge clk) begin
    if (!reset) begin
      for (int q = 0; q < 4; q++) begin
        logic ce;
        logic we;
        logic [7:0] address;
        case (q)
          0: begin ce = u_dut.u_eye0.chip_enable; we = u_dut.u_eye0.write_enable; address = u_dut.u_eye0.address; end
          1: begin ce = u_dut.u_eye1.chip_enable; we = u_dut.u_eye1.write_enable; address = u_dut.u_eye1.address; end
          2: begin ce = u_dut.u_eye2.chip_enable; we = u_dut.u_eye2.write_enable; address = u_dut.u_eye2.address; end
          default: begin ce = u_dut.u_eye3.chip_enable; we = u_dut.u_eye3.write_enable; address = u_dut.u_eye3.address; end
        endcase
        if (ce && we) begin
          if (u_dut.sweep_active) begin
            sweep_writes[q]++;
          end else begin
            update_writes[q]++;
            if (!sweep_started) begin
              writes_before_sweep[q][address]++;
            end
          end
        end
      end
    end
  end

  // A tile must get a clock edge for every cycle in which it has work.
  always @(posedge clk) begin
    if (!reset && u_dut.u_tile1.count != 0 && !u_dut.gate_enable[1]) begin
      fail("tile 1 gated while its queue holds entries");
    end
  end

  // SEQUENCES
  logic [31:0] value;
  int          busy_cycles;
  int          sent [4];
  int          counted [4];
  int          seed;
  int          drops_before;

  task automatic do_reset(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.05;
    reset = 1'b0;
    expect_clear();
  endtask

  task automatic measure_sweep();
    busy_cycles = 0;
    while (clear_busy) begin
      @(posedge clk);
      #0.05;
      busy_cycles++;
    end
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    clear_command = 1'b1;
    @(posedge clk);
    #0.05;
    clear_command = 1'b0;
  endtask

  task automatic pulse_stat_clear();
    @(negedge clk);
    stat_clear = 1'b1;
    @(posedge clk);
    #0.05;
    stat_clear = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset = 1'b1;
    update_valid = '0;
    update_phase = '0;
    update_voltage = '0;
    clear_command = 1'b0;
    stat_clear = 1'b0;
    read_request = 1'b0;
    read_index = '0;
    for (int q = 0; q < 4; q++) begin
      update_writes[q] = 0;
      sweep_writes[q] = 0;
    end
    sweep_started = 1'b1;

    // SWEEP AFTER RESET
    for (int q = 0; q < 4; q++) begin
      for (int a = 0; a < 256; a++) begin
        preload(q, a, {$urandom, $urandom} | 64'h1);
      end
    end
    do_reset(25);
    if ($test$plusargs("four_state")) begin
      if ((^{read_done, read_data, clear_busy, drop_counts}) === 1'bx) begin
        fail($sformatf("an output is unknown after reset: %b %h %b %h", read_done, read_data,
                       clear_busy, drop_counts));
      end
    end
    if (!clear_busy) begin
      fail("no sweep after reset");
    end
    measure_sweep();
    if (busy_cycles != 256) begin
      fail($sformatf("reset sweep busy for %0d cycles", busy_cycles));
    end
    for (int q = 0; q < 4; q++) begin
      if (sweep_writes[q] != 256) begin
        fail($sformatf("reset sweep wrote %0d words of tile %0d", sweep_writes[q], q));
      end
    end
    check_image("image after reset");
    $display("checked: sweep after reset");

    // ISOLATED UPDATE
    wait_idle();
    if (u_dut.gate_enable != 4'd0) begin
      fail("tile clocks run while idle");
    end
    send_one(37, 22);
    expect_count(37, 22);
    wait_idle();
    check_bin(37, 22, "isolated update");
    check_bin(37, 23, "neighbour of isolated update");
    if (read_latency > 6) begin
      fail($sformatf("idle image read took %0d cycles", read_latency));
    end
    $display("checked: isolated update, idle read in %0d cycles", read_latency);

    // UPDATES OF ONE WORD
    for (int n = 0; n < 6; n++) begin
      send_one(5, 40 + (n % 2));
      expect_count(5, 40 + (n % 2));
    end
    for (int i = 0; i < 10; i++) begin
      beat_phase[i] = 5;
      beat_voltage[i] = 42 + (i % 3 == 0 ? 1 : 0);
    end
    drive_beat(10'h3FF);
    for (int i = 0; i < 10; i++) begin
      expect_count(5, 42 + (i % 3 == 0 ? 1 : 0));
    end
    wait_idle();
    for (int n = 0; n < 4; n++) begin
      beat_phase[0] = 6;
      beat_voltage[0] = 8;
      beat_phase[1] = 6;
      beat_voltage[1] = 9;
      drive_beat(10'b11);
      expect_count(6, 8);
      expect_count(6, 9);
    end
    wait_idle();
    for (int v = 40; v < 44; v++) begin
      check_bin(5, v, "updates of one word");
    end
    check_bin(6, 8, "pairs in one word");
    check_bin(6, 9, "pairs in one word");
    $display("checked: back-to-back updates of one word");

    // TEN UIS IN ONE BEAT
    for (int i = 0; i < 10; i++) begin
      beat_phase[i] = 48 + i;
      beat_voltage[i] = 3 * i + 1;
    end
    drive_beat(10'h3FF);
    for (int i = 0; i < 10; i++) begin
      expect_count(48 + i, 3 * i + 1);
    end
    wait_idle();
    for (int i = 0; i < 10; i++) begin
      check_bin(48 + i, 3 * i + 1, "ten UIs in one beat");
    end
    if (drop_counts != 64'd0) begin
      fail($sformatf("drops after ten UIs: %h", drop_counts));
    end
    $display("checked: ten UIs of one quarter in one beat");

    // DROPS
    pulse_stat_clear();
    begin
      logic [9:0] counted_ui [3];
      int total_counted;
      int got;
      for (int b = 0; b < 3; b++) begin
        for (int i = 0; i < 10; i++) begin
          beat_phase[i] = 32 + i;
          beat_voltage[i] = 30 + 2 * b;
        end
        drive_beat(10'h3FF);
      end
      wait_idle();
      total_counted = 0;
      for (int b = 0; b < 3; b++) begin
        for (int i = 0; i < 10; i++) begin
          adopt_bin(32 + i, 30 + 2 * b, got);
          counted_ui[b][i] = (got == 1);
          if (got > 1) begin
            fail($sformatf("bin (%0d,%0d) counts %0d of one update", 32 + i, 30 + 2 * b, got));
          end
          total_counted += got;
        end
        // the taken UIs of a beat must be its lowest ones
        for (int i = 1; i < 10; i++) begin
          if (counted_ui[b][i] && !counted_ui[b][i-1]) begin
            fail($sformatf("beat %0d keeps UI %0d but drops UI %0d", b, i, i - 1));
          end
        end
      end
      if (counted_ui[0] != 10'h3FF) begin
        fail("the first beat into an empty queue loses entries");
      end
      if (int'(drop_counts[47:32]) != 30 - total_counted || total_counted < 16) begin
        fail($sformatf("drops: %0d counted, drop counter %0d", total_counted, drop_counts[47:32]));
      end
      if (drop_counts[63:48] != 0 || drop_counts[31:0] != 0) begin
        fail("drops counted in the wrong tile");
      end
      $display("checked: drops, beats kept %b %b %b, %0d dropped", counted_ui[0], counted_ui[1],
               counted_ui[2], drop_counts[47:32]);
    end

    pulse_stat_clear();
    if (drop_counts != 64'd0) begin
      fail("STAT_CLEAR leaves drop counts");
    end

    // DROP MEETING STAT_CLEAR
    begin
      int kept;
      int got;
      kept = -1;
      // the clear goes with the last drop of the burst, so no later drop adds
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 10; i++) begin
          beat_phase[i] = 16 + i;
          beat_voltage[i] = 50 + b;
        end
        drive_beat(10'h3FF);
      end
      while (kept < 0) begin
        @(negedge clk);
        stat_clear = (u_dut.u_tile1.dropped != 0 && u_dut.u_tile1.arrival_valid == 0);
        if (stat_clear) begin
          kept = int'(u_dut.u_tile1.dropped);
        end
        @(posedge clk);
        #0.05;
        stat_clear = 1'b0;
        if (cycle > 1000000) begin
          break;
        end
      end
      if (int'(drop_counts[31:16]) != kept) begin
        fail($sformatf("drop in the STAT_CLEAR cycle: counter %0d, expected %0d",
                       drop_counts[31:16], kept));
      end
      wait_idle();
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 10; i++) begin
          adopt_bin(16 + i, 50 + b, got);
        end
      end
      $display("checked: drop in the STAT_CLEAR cycle kept (%0d)", kept);
    end

    // SATURATION
    preload(0, 8'h9C, {16'h00FF, 16'h7FFF, 16'hFFFF, 16'hFFFE});
    for (int v = 0; v < 4; v++) begin
      expected[9][48 + v] = (v == 0) ? 65534 : (v == 1) ? 65535 : (v == 2) ? 32767 : 255;
    end
    // phase 9 is word {1001, 1100}
    for (int n = 0; n < 3; n++) begin
      send_one(9, 48);
      expect_count(9, 48);
    end
    for (int i = 0; i < 10; i++) begin
      beat_phase[i] = 9;
      beat_voltage[i] = 48 + (i % 4);
      expect_count(9, 48 + (i % 4));
    end
    drive_beat(10'h3FF);
    wait_idle();
    if (peek(0, 8'h9C) !== {16'h0101, 16'h8001, 16'hFFFF, 16'hFFFF}) begin
      fail($sformatf("saturation: word %h", peek(0, 8'h9C)));
    end
    for (int v = 48; v < 52; v++) begin
      check_bin(9, v, "saturation");
    end
    $display("checked: saturation at 0xFFFF");

    // IMAGE READ BESIDE A BUSY QUEUE
    drops_before = int'(drop_counts[31:16]);
    begin
      int worst;
      worst = 0;
      fork
        begin
          for (int b = 0; b < 12; b++) begin
            for (int i = 0; i < 10; i++) begin
              beat_phase[i] = 16 + (i % 5);
              beat_voltage[i] = (b < 6) ? 12 : 13;
            end
            drive_beat(10'h3FF);
          end
        end
        begin
          repeat (4) @(posedge clk);
          for (int n = 0; n < 4; n++) begin
            // the same lanes as the busy words, so a read that met a write would show
            read_pair(30 * 32 + 6, value);
            worst = (read_latency > worst) ? read_latency : worst;
            if (value != {16'(expected[30][13]), 16'(expected[30][12])}) begin
              fail($sformatf("image read beside a busy queue returns %h", value));
            end
          end
        end
      join
      if (worst > 8) begin
        fail($sformatf("image read behind a busy queue took %0d cycles", worst));
      end
      wait_idle();
      $display("checked: image reads beside a busy queue, worst %0d cycles", worst);
    end
    // every entry of the busy tile is either counted or dropped
    begin
      int total;
      int got;
      total = 0;
      for (int p = 16; p < 21; p++) begin
        for (int v = 12; v < 14; v++) begin
          adopt_bin(p, v, got);
          total += got;
        end
      end
      if (total + int'(drop_counts[31:16]) - drops_before != 120) begin
        fail($sformatf("busy queue: %0d counted and %0d dropped of 120", total,
                       int'(drop_counts[31:16]) - drops_before));
      end
    end
    check_image("image before clear");

    // CLEAR DURING A DRAIN
    begin
      int first_sweep_cycle;
      for (int q = 0; q < 4; q++) begin
        for (int a = 0; a < 256; a++) begin
          writes_before_sweep[q][a] = 0;
        end
        update_writes[q] = 0;
        sweep_writes[q] = 0;
      end
      sweep_started = 1'b0;
      for (int b = 0; b < 3; b++) begin
        for (int i = 0; i < 10; i++) begin
          beat_phase[i] = 16 * (i % 4) + b * 4 + i / 4;
          beat_voltage[i] = 4 * i + 2;
        end
        drive_beat(10'h3FF);
      end
      @(negedge clk);
      clear_command = 1'b1;
      @(posedge clk);
      #0.05;
      clear_command = 1'b0;
      if (!clear_busy) begin
        fail("clear_busy low after EYE_CLEAR");
      end
      while (!u_dut.sweep_active) begin
        @(posedge clk);
        #0.05;
      end
      sweep_started = 1'b1;
      first_sweep_cycle = cycle;
      // a second command while busy does nothing
      pulse_clear();
      measure_sweep();
      if (cycle - first_sweep_cycle < 256 || cycle - first_sweep_cycle > 258) begin
        fail($sformatf("sweep lasted %0d cycles", cycle - first_sweep_cycle));
      end
      wait_idle();
      expect_clear();
      for (int b = 0; b < 3; b++) begin
        for (int i = 0; i < 10; i++) begin
          int phase;
          int voltage;
          int address;
          phase = 16 * (i % 4) + b * 4 + i / 4;
          voltage = 4 * i + 2;
          address = (phase % 16) * 16 + voltage / 4;
          if (writes_before_sweep[phase / 16][address] == 0) begin
            expect_count(phase, voltage);
          end
        end
      end
      check_image("clear during a drain");
      begin
        int before_sweep;
        before_sweep = 0;
        for (int q = 0; q < 4; q++) begin
          for (int a = 0; a < 256; a++) begin
            before_sweep += writes_before_sweep[q][a];
          end
        end
        if (before_sweep == 0 || before_sweep == 30) begin
          fail($sformatf("the clear did not fall within the drain (%0d of 30 written before it)",
                         before_sweep));
        end
        $display("checked: clear during a drain (%0d of 30 updates written before the sweep)",
                 before_sweep);
      end
    end

    // IMAGE READ DURING A SWEEP
    begin
      int done_cycle;
      pulse_clear();
      expect_clear();
      send_one(60, 61);
      read_pair(60 * 32 + 30, value);
      if (clear_busy) begin
        fail("image read completed during the sweep");
      end
      if (value[31:16] > 16'd1) begin
        fail($sformatf("image read after the sweep returns %h", value));
      end
      wait_idle();
      expect_count(60, 61);
      check_bin(60, 61, "update queued during the sweep");
      $display("checked: image read waits for the sweep");
    end

    // LIGHT RANDOM TRAFFIC
    pulse_clear();
    wait_idle();
    expect_clear();
    pulse_stat_clear();
    for (int n = 0; n < 3000; n++) begin
      logic [9:0] valid;
      valid = '0;
      for (int i = 0; i < 10; i++) begin
        valid[i] = ($urandom % 40 == 0);
        beat_phase[i] = ($urandom % 4 == 0) ? 33 : int'($urandom % 64);
        beat_voltage[i] = ($urandom % 4 == 0) ? 17 : int'($urandom % 64);
        if (valid[i]) begin
          expect_count(beat_phase[i], beat_voltage[i]);
        end
      end
      drive_beat(valid);
    end
    wait_idle();
    if (drop_counts != 64'd0) begin
      fail($sformatf("light traffic dropped entries: %h", drop_counts));
    end
    check_image("light random traffic");
    $display("checked: light random traffic");

    // HEAVY RANDOM TRAFFIC
    pulse_clear();
    wait_idle();
    expect_clear();
    pulse_stat_clear();
    for (int q = 0; q < 4; q++) begin
      sent[q] = 0;
    end
    for (int n = 0; n < 1500; n++) begin
      logic [9:0] valid;
      valid = '0;
      for (int i = 0; i < 10; i++) begin
        valid[i] = ($urandom % 3 == 0);
        beat_phase[i] = ($urandom % 2 == 0) ? 2 + 16 * int'($urandom % 4) : int'($urandom % 64);
        beat_voltage[i] = int'($urandom % 8);
        if (valid[i]) begin
          expect_count(beat_phase[i], beat_voltage[i]);
          sent[beat_phase[i] / 16]++;
        end
      end
      drive_beat(valid);
    end
    wait_idle();
    for (int q = 0; q < 4; q++) begin
      counted[q] = 0;
    end
    for (int index = 0; index < 2048; index++) begin
      read_pair(index, value);
      for (int half = 0; half < 2; half++) begin
        int got;
        int phase;
        int voltage;
        got = half == 1 ? int'(value[31:16]) : int'(value[15:0]);
        phase = index / 32;
        voltage = 2 * (index % 32) + half;
        counted[phase / 16] += got;
        if (got > expected[phase][voltage]) begin
          fail($sformatf("bin (%0d,%0d) counts %0d of %0d sent", phase, voltage, got,
                         expected[phase][voltage]));
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (counted[q] + int'(drop_counts[16*q +: 16]) != sent[q]) begin
        fail($sformatf("tile %0d: %0d sent, %0d counted, %0d dropped", q, sent[q], counted[q],
                       drop_counts[16*q +: 16]));
      end
    end
    $display("checked: heavy random traffic (sent %0d %0d %0d %0d, dropped %0d %0d %0d %0d)",
             sent[0], sent[1], sent[2], sent[3], drop_counts[15:0], drop_counts[31:16],
             drop_counts[47:32], drop_counts[63:48]);

    // DROP COUNTER SATURATION
    pulse_stat_clear();
    for (int i = 0; i < 10; i++) begin
      beat_phase[i] = 63;
      beat_voltage[i] = i;
    end
    @(negedge clk);
    update_valid = 10'h3FF;
    for (int i = 0; i < 10; i++) begin
      update_phase[6*i +: 6] = 6'(beat_phase[i]);
      update_voltage[6*i +: 6] = 6'(beat_voltage[i]);
    end
    repeat (7400) @(posedge clk);
    #0.05;
    update_valid = '0;
    wait_idle();
    if (drop_counts[63:48] != 16'hFFFF) begin
      fail($sformatf("drop counter at %h after 74000 entries", drop_counts[63:48]));
    end
    $display("checked: drop counter saturates");

    // RESET IN MID-TRAFFIC
    for (int n = 0; n < 6; n++) begin
      for (int i = 0; i < 10; i++) begin
        beat_phase[i] = 16 * (i % 4) + n;
        beat_voltage[i] = i;
      end
      drive_beat(10'h3FF);
    end
    pulse_clear();
    @(negedge clk);
    reset = 1'b1;
    repeat (23) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    read_request = 1'b1;
    read_index = 11'd100;
    expect_clear();
    begin
      int start;
      start = cycle;
      while (!read_done && cycle - start < 2000) begin
        @(posedge clk);
        #0.05;
      end
      if (!read_done || read_data != 32'd0 || cycle - start < 256) begin
        fail($sformatf("read right after reset: done %0b data %h after %0d cycles", read_done,
                       read_data, cycle - start));
      end
      read_request = 1'b0;
    end
    if (drop_counts != 64'd0) begin
      fail("drop counts survive reset");
    end
    wait_idle();
    check_image("image after reset in mid-traffic");
    $display("checked: reset in mid-traffic");

    if (errors == 0) begin
      $display("BENCH PASS tb_eye");
    end else begin
      $display("BENCH FAIL tb_eye: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL tb_eye: watchdog");
    $finish;
  end

endmodule
