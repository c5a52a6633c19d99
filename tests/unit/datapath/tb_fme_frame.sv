// Unit testbench of fme_frame against a beat-by-beat framing model.
module tb_fme_frame;

  localparam int MaxCycles = 1 << 16;
  localparam int LastIndex = 271;

  logic         clk;
  logic         reset = 1'b1;
  logic         enable = 1'b0;
  logic         rec_cw_start = 1'b0;
  logic [19:0]  rec_decision = '0;
  logic [59:0]  rec_phase = '0;
  logic [59:0]  rec_voltage = '0;
  logic [139:0] beat_data;
  logic [3:0]   beat_flags;
  logic         framed;
  logic         frame_error_event;
  logic         missing_marker_event;

  fme_frame dut (
    .clk                  (clk),
    .reset                (reset),
    .enable               (enable),
    .rec_cw_start         (rec_cw_start),
    .rec_decision         (rec_decision),
    .rec_phase            (rec_phase),
    .rec_voltage          (rec_voltage),
    .beat_data            (beat_data),
    .beat_flags           (beat_flags),
    .framed               (framed),
    .frame_error_event    (frame_error_event),
    .missing_marker_event (missing_marker_event)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STIMULUS PLAN
  // Entry k holds what edge k samples.
  bit           plan_marker [MaxCycles];
  bit           plan_enable [MaxCycles];
  bit           plan_reset [MaxCycles];
  logic [139:0] plan_data [MaxCycles];
  int           plan_length = 0;
  bit           hold_data = 1'b0;

  function automatic void push(bit marker, bit enable_level, bit reset_level);
    plan_marker[plan_length] = marker;
    plan_enable[plan_length] = enable_level;
    plan_reset[plan_length] = reset_level;
    if (hold_data && plan_length > 0) begin
      plan_data[plan_length] = plan_data[plan_length - 1];
    end else begin
      plan_data[plan_length] = 140'({$urandom, $urandom, $urandom, $urandom, $urandom});
    end
    plan_length++;
  endfunction

  function automatic void idle(int beats, bit enable_level);
    for (int i = 0; i < beats; i++) begin
      push(1'b0, enable_level, 1'b0);
    end
  endfunction

  // A codeword of the given length whose first beat is marked.
  function automatic void codeword(int beats, bit enable_level);
    push(1'b1, enable_level, 1'b0);
    idle(beats - 1, enable_level);
  endfunction

  // MODEL
  // State of the beat that last left the look-ahead stage.
  bit model_framed = 1'b0;
  int model_index = 0;
  bit model_start = 1'b0;
  bit model_last = 1'b0;

  // SPECIFICATION CHECKS
  // These follow the framing rules directly from the observed beats.
  int run_length = 0;
  bit run_open = 1'b0;

  int cycle = 0;
  int failures = 0;
  int starts = 0;
  int frame_errors = 0;
  int missing_markers = 0;
  int expected_frame_errors = 0;
  int expected_missing_markers = 0;

  task automatic fail(string message);
    if (failures < 20) begin
      $display("FAIL: cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  task automatic check_edge(int edge_number);
    bit early;
    bit missing;
    bit expected_end;
    bit expected_error;
    int beat;

    beat = edge_number - 1;

    // model step for the beat moving into the look-ahead register
    if (plan_reset[edge_number]) begin
      early = 1'b0;
      missing = 1'b0;
      model_framed = 1'b0;
      model_start = 1'b0;
      model_last = 1'b0;
      model_index = 0;
    end else begin
      bit continuing;
      bit starting;
      early = model_framed && !model_last && plan_marker[beat];
      missing = model_framed && model_last && !plan_marker[beat] && plan_enable[edge_number];
      continuing = model_framed && !model_last && !plan_marker[beat];
      starting = plan_marker[beat] && plan_enable[edge_number];
      model_start = starting;
      if (starting) begin
        model_framed = 1'b1;
        model_index = 0;
      end else if (continuing) begin
        model_index++;
      end else begin
        model_framed = 1'b0;
      end
      model_last = model_framed && model_index == LastIndex;
    end

    expected_end = model_framed && (model_last || plan_marker[edge_number]);
    expected_error = model_framed && !model_last && plan_marker[edge_number];

    if (beat_data !== plan_data[beat]) begin
      fail($sformatf("beat_data of beat %0d differs", beat));
    end
    if (beat_flags !== {expected_error, expected_end, model_start, model_framed}) begin
      fail($sformatf("beat %0d flags %b, expected %b", beat, beat_flags,
                     {expected_error, expected_end, model_start, model_framed}));
    end
    if (framed !== model_framed) begin
      fail("framed status differs");
    end
    // the events are registered from the beat that left one edge earlier
    if (frame_error_event !== early) begin
      fail($sformatf("frame_error_event %b, expected %b", frame_error_event, early));
    end
    if (missing_marker_event !== missing) begin
      fail($sformatf("missing_marker_event %b, expected %b", missing_marker_event, missing));
    end
    expected_frame_errors += int'(early);
    expected_missing_markers += int'(missing);
    frame_errors += int'(frame_error_event === 1'b1);
    missing_markers += int'(missing_marker_event === 1'b1);

    // rules checked from the observed beat alone
    if (!plan_reset[edge_number]) begin
      if (beat_flags[0]) begin
        if (beat_flags[1]) begin
          starts++;
          if (run_open) begin
            fail("codeword starts before the previous one ended");
          end
          if (!plan_marker[beat]) begin
            fail("codeword starts on an unmarked beat");
          end
          run_open = 1'b1;
          run_length = 0;
        end else if (!run_open) begin
          fail("framed beat outside a codeword");
        end
        run_length++;
        if (run_length > LastIndex + 1) begin
          fail("codeword longer than 272 beats");
        end
        if (beat_flags[2]) begin
          run_open = 1'b0;
          if (beat_flags[3] != (run_length != LastIndex + 1)) begin
            fail($sformatf("codeword of %0d beats has frame_error %b", run_length, beat_flags[3]));
          end
          if (beat_flags[3] && !plan_marker[edge_number]) begin
            fail("frame error without a marker on the next beat");
          end
        end
      end else begin
        if (run_open) begin
          fail("unframed beat inside a codeword");
        end
        if (plan_marker[beat] && plan_enable[edge_number]) begin
          fail("enabled marker left unframed");
        end
        if (beat_flags[3:1] != 3'b000) begin
          fail("flags set on an unframed beat");
        end
      end
    end else begin
      run_open = 1'b0;
      if (beat_flags[0]) begin
        fail("framed beat during reset");
      end
    end
  endtask

  // SCENARIOS
  initial begin
    int seed;
    int phase_start;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset, then markers while disabled stay unframed
    for (int i = 0; i < 8; i++) begin
      push(1'b0, 1'b0, 1'b1);
    end
    for (int i = 0; i < 60; i++) begin
      push(i % 7 == 0, 1'b0, 1'b0);
    end

    // normal codewords after some unframed beats
    idle(33, 1'b1);
    codeword(272, 1'b1);
    codeword(272, 1'b1);
    codeword(272, 1'b1);

    // early markers at indices 100, 1 and 271
    codeword(100, 1'b1);
    codeword(1, 1'b1);
    codeword(271, 1'b1);
    codeword(272, 1'b1);

    // missing marker with an idle tail on a held bus
    hold_data = 1'b1;
    idle(700, 1'b1);
    hold_data = 1'b0;

    // marker stuck at 1
    for (int i = 0; i < 50; i++) begin
      push(1'b1, 1'b1, 1'b0);
    end
    idle(5, 1'b1);

    // disable in mid-codeword: the codeword completes, the next marker is ignored
    codeword(272, 1'b1);
    push(1'b1, 1'b1, 1'b0);
    idle(99, 1'b1);
    idle(172, 1'b0);
    codeword(272, 1'b0);
    // enable in mid-codeword time: nothing starts until the next marker
    idle(20, 1'b0);
    idle(50, 1'b1);
    codeword(272, 1'b1);
    // disabled at the due position without a marker: nothing is counted
    idle(3, 1'b1);
    codeword(272, 1'b1);
    idle(10, 1'b0);
    // disabled exactly at the due marker
    codeword(272, 1'b1);
    codeword(272, 1'b1);
    push(1'b1, 1'b0, 1'b0);
    idle(300, 1'b0);

    // reset in mid-codeword
    codeword(272, 1'b1);
    codeword(120, 1'b1);
    for (int i = 0; i < 5; i++) begin
      push(1'b0, 1'b1, 1'b1);
    end
    idle(30, 1'b1);
    codeword(272, 1'b1);

    // random markers, mostly at the due position, with enable changes
    phase_start = plan_length;
    while (plan_length < MaxCycles - 400) begin
      int length;
      int choice;
      bit enable_level;
      choice = $urandom_range(99);
      enable_level = ($urandom_range(19) != 0);
      if (choice < 70) begin
        length = 272;
      end else if (choice < 85) begin
        length = $urandom_range(271, 1);
      end else if (choice < 92) begin
        length = $urandom_range(8, 1);
      end else begin
        length = $urandom_range(600, 273);
      end
      codeword(length, enable_level);
      if ($urandom_range(9) == 0) begin
        plan_enable[plan_length - $urandom_range(length, 1)] = !enable_level;
      end
    end
    idle(20, 1'b1);

    // run
    @(negedge clk);
    for (cycle = 0; cycle < plan_length; cycle++) begin
      reset = plan_reset[cycle];
      enable = plan_enable[cycle];
      rec_cw_start = plan_marker[cycle];
      {rec_voltage, rec_phase, rec_decision} = plan_data[cycle];
      @(negedge clk);
      if (cycle >= 1 && cycle + 1 < plan_length) begin
        check_edge(cycle);
      end
    end

    if (frame_errors != expected_frame_errors || missing_markers != expected_missing_markers) begin
      fail("event counts differ");
    end
    if (starts < 100 || expected_frame_errors < 60 || expected_missing_markers < 3) begin
      fail($sformatf("weak stimulus: %0d starts, %0d frame errors, %0d missing markers",
                     starts, expected_frame_errors, expected_missing_markers));
    end
    $display("fme_frame: %0d cycles, %0d codewords, %0d frame errors, %0d missing markers (random part from cycle %0d)",
             plan_length, starts, frame_errors, missing_markers, phase_start);
    if (failures == 0) begin
      $display("PASS fme_frame");
    end else begin
      $display("FAIL fme_frame: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
