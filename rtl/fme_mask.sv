// Correction, hexagon mask test, weighted hit counters and codeword records.
module fme_mask
  import fme_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [139:0] delayed_data,
  input  logic [3:0]   delayed_flags,
  input  logic         delayed_primed,
  input  logic         error_valid,
  input  logic [19:0]  error_value,
  input  logic         error_last,
  input  logic         uncorrectable,
  input  logic [17:0]  stage_phase_centre,
  input  logic [17:0]  stage_voltage_centre,
  input  logic [17:0]  stage_width,
  input  logic [17:0]  stage_height,
  input  logic [11:0]  stage_slope,
  input  logic [11:0]  stage_weights,      // {uncorrectable, corrected, clean}
  input  logic         apply_command,
  input  logic         counter_clear,
  input  logic [2:0]   instance_number,
  output logic         out_valid,
  output logic         out_cw_start,
  output logic         out_cw_end,
  output logic [19:0]  out_decision,
  output logic [1:0]   out_sym_corrected,
  output logic         out_uncorrectable,
  output logic         out_frame_error,
  output logic         apply_pending,
  output logic [143:0] hit_counts,
  output logic [9:0]   update_valid,
  output logic [59:0]  update_phase,
  output logic [59:0]  update_voltage,
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic         codeword_event,
  output logic         uncorrectable_event
);

  // HELPERS
  function automatic logic [5:0] distance(logic [5:0] bin, logic [5:0] centre);
    return (bin >= centre) ? bin - centre : centre - bin;
  endfunction

  // The slope term is floor(dy * S / 8), which the shift gives for the
  // unsigned product.
  function automatic logic hexagon_hit(logic [5:0] dx,
                                       logic [5:0] dy,
                                       logic [5:0] width,
                                       logic [5:0] height,
                                       logic [3:0] slope);
    logic [6:0] slant;
    logic [7:0] reach;
    slant = 7'((10'(dy) * 10'(slope)) >> 3);
    reach = 8'(dx) + 8'(slant);
    return (dy < height) & (reach < 8'(width));
  endfunction

  function automatic logic [3:0] count_ones(logic [9:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 10; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // INPUT BEAT
  logic [19:0] delayed_decision;
  logic [59:0] delayed_phase;
  logic [59:0] delayed_voltage;
  logic [3:0]  live_flags;
  logic [19:0] applied_error;

  assign delayed_decision = delayed_data[19:0];
  assign delayed_phase = delayed_data[79:20];
  assign delayed_voltage = delayed_data[139:80];
  assign live_flags = delayed_flags & {4{delayed_primed & delayed_flags[FlagFramed]}};
  assign applied_error = error_value & {20{error_valid}};

  // APPLY POINT
  // The working set changes only on a codeword's first beat as it enters the
  // first stage, so every later stage of that codeword sees one set. The
  // first stage itself takes the voltage centres straight from staging on
  // that beat.
  logic        apply_now;
  logic [17:0] working_phase_centre;
  logic [17:0] working_voltage_centre;
  logic [17:0] working_width;
  logic [17:0] working_height;
  logic [11:0] working_slope;
  logic [11:0] working_weights;

  assign apply_now = apply_pending & live_flags[FlagStart];

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_pending <= 1'b0;
    end else if (apply_now) begin
      apply_pending <= 1'b0;
    end else if (apply_command) begin
      apply_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      working_phase_centre <= '0;
      working_voltage_centre <= '0;
      working_width <= '0;
      working_height <= '0;
      working_slope <= '0;
      working_weights <= '0;
    end else if (apply_now) begin
      working_phase_centre <= stage_phase_centre;
      working_voltage_centre <= stage_voltage_centre;
      working_width <= stage_width;
      working_height <= stage_height;
      working_slope <= stage_slope;
      working_weights <= stage_weights;
    end
  end

  // STAGE 1, CORRECTION
  logic [3:0]  correct_flags;
  logic        correct_primed;
  logic        correct_uncorrectable;
  logic [19:0] correct_decision;
  logic [1:0]  correct_symbols;
  logic [9:0]  correct_changed;
  logic [59:0] correct_phase;
  logic [59:0] correct_voltage;
  logic [17:0] first_voltage_centre;
  logic [5:0]  correct_dy [3][UisPerBeat];

  assign first_voltage_centre = apply_now ? stage_voltage_centre : working_voltage_centre;

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_flags <= 4'd0;
      correct_primed <= 1'b0;
      correct_uncorrectable <= 1'b0;
      correct_symbols <= 2'd0;
      correct_changed <= 10'd0;
    end else begin
      correct_flags <= live_flags;
      correct_primed <= delayed_primed;
      correct_uncorrectable <= live_flags[FlagEnd] & (live_flags[FlagFrameError] | (error_last & uncorrectable));
      for (int s = 0; s < 2; s++) begin
        correct_symbols[s] <= |applied_error[10*s +: 10];
      end
      for (int i = 0; i < UisPerBeat; i++) begin
        correct_changed[i] <= |applied_error[2*i +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    correct_decision <= delayed_decision ^ applied_error;
    correct_phase <= delayed_phase;
    correct_voltage <= delayed_voltage;
    for (int e = 0; e < 3; e++) begin
      for (int i = 0; i < UisPerBeat; i++) begin
        correct_dy[e][i] <= distance(delayed_voltage[6*i +: 6], first_voltage_centre[6*e +: 6]);
      end
    end
  end

  // The image counts a changed UI once its correction is known, three cycles
  // ahead of out_*, so no further copy of the bins is kept.
  assign update_valid = correct_changed;
  assign update_phase = correct_phase;
  assign update_voltage = correct_voltage;

  // STAGE 2, HEXAGON TESTS
  // The voltage distances come from the first stage to split the test's depth.
  logic [3:0]  test_flags;
  logic        test_primed;
  logic        test_uncorrectable;
  logic [19:0] test_decision;
  logic [1:0]  test_symbols;
  logic [9:0]  test_changed;
  logic [29:0] test_hits;                 // eye e, UI i in bit 10e+i
  logic [11:0] codeword_weights;

  always_ff @(posedge clk) begin
    if (reset) begin
      test_flags <= 4'd0;
      test_primed <= 1'b0;
      test_uncorrectable <= 1'b0;
    end else begin
      test_flags <= correct_flags;
      test_primed <= correct_primed;
      test_uncorrectable <= correct_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    test_decision <= correct_decision;
    test_symbols <= correct_symbols;
    test_changed <= correct_changed;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      for (int i = 0; i < UisPerBeat; i++) begin
        test_hits[10*e+i] <= hexagon_hit(distance(correct_phase[6*i +: 6], working_phase_centre[6*e +: 6]),
                                         correct_dy[e][i],
                                         working_width[6*e +: 6],
                                         working_height[6*e +: 6],
                                         working_slope[4*e +: 4]);
      end
    end
  end

  // Each codeword keeps the weights of its first beat for its commit.
  always_ff @(posedge clk) begin
    if (correct_flags[FlagStart]) begin
      codeword_weights <= working_weights;
    end
  end

  // STAGE 3, CLASSING AND TALLIES
  // One bank accumulates the codeword in flight. On the last beat its final
  // value goes to the commit bank, so a commit can follow every cycle.
  logic        test_framed;
  logic        test_start;
  logic        test_end;
  logic [9:0]  corrected_uis;
  logic [11:0] tally_clean [3];
  logic [11:0] tally_corrected [3];
  logic [11:0] tally_clean_next [3];
  logic [11:0] tally_corrected_next [3];
  logic [3:0]  symbol_tally;
  logic [3:0]  symbol_tally_next;
  logic [6:0]  changed_tally;
  logic [6:0]  changed_tally_next;

  assign test_framed = test_flags[FlagFramed];
  assign test_start = test_flags[FlagStart];
  assign test_end = test_flags[FlagEnd];
  assign corrected_uis = {{5{test_symbols[1]}}, {5{test_symbols[0]}}};

  for (genvar e = 0; e < 3; e++) begin : g_tally
    logic [9:0] hits;

    assign hits = test_hits[10*e +: 10];
    assign tally_clean_next[e] = (test_start ? 12'd0 : tally_clean[e]) + 12'(count_ones(hits & ~corrected_uis));
    assign tally_corrected_next[e] = (test_start ? 12'd0 : tally_corrected[e]) + 12'(count_ones(hits & corrected_uis));

    always_ff @(posedge clk) begin
      if (test_framed) begin
        tally_clean[e] <= tally_clean_next[e];
        tally_corrected[e] <= tally_corrected_next[e];
      end
    end
  end

  assign symbol_tally_next = (test_start ? 4'd0 : symbol_tally) + 4'(test_symbols[0]) + 4'(test_symbols[1]);
  assign changed_tally_next = (test_start ? 7'd0 : changed_tally) + 7'(count_ones(test_changed));

  always_ff @(posedge clk) begin
    if (test_framed) begin
      symbol_tally <= symbol_tally_next;
      changed_tally <= changed_tally_next;
    end
  end

  // Beat to the output register. Decisions stay 0 until the buffer is primed.
  logic        class_valid;
  logic        class_start;
  logic        class_end;
  logic        class_uncorrectable;
  logic        class_frame_error;
  logic [19:0] class_decision;
  logic [1:0]  class_symbols;

  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid <= 1'b0;
      class_start <= 1'b0;
      class_end <= 1'b0;
      class_uncorrectable <= 1'b0;
      class_frame_error <= 1'b0;
      class_decision <= 20'd0;
      class_symbols <= 2'd0;
    end else begin
      class_valid <= test_framed;
      class_start <= test_start;
      class_end <= test_end;
      class_uncorrectable <= test_uncorrectable;
      class_frame_error <= test_flags[FlagFrameError];
      class_decision <= test_decision & {20{test_primed}};
      class_symbols <= test_symbols;
    end
  end

  // COMMIT BANK
  logic        commit_valid;
  logic        commit_uncorrectable;
  logic        commit_frame_error;
  logic [11:0] commit_weights;
  logic [11:0] commit_clean [3];
  logic [11:0] commit_corrected [3];
  logic [3:0]  commit_symbols;
  logic [6:0]  commit_changed;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= test_framed & test_end;
    end
  end

  always_ff @(posedge clk) begin
    if (test_framed & test_end) begin
      commit_uncorrectable <= test_uncorrectable;
      commit_frame_error <= test_flags[FlagFrameError];
      commit_weights <= codeword_weights;
      for (int e = 0; e < 3; e++) begin
        commit_clean[e] <= tally_clean_next[e];
        commit_corrected[e] <= tally_corrected_next[e];
      end
      commit_symbols <= symbol_tally_next;
      commit_changed <= changed_tally_next;
    end
  end

  // STAGE 4, OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_cw_start <= 1'b0;
      out_cw_end <= 1'b0;
      out_decision <= 20'd0;
      out_sym_corrected <= 2'd0;
      out_uncorrectable <= 1'b0;
      out_frame_error <= 1'b0;
    end else begin
      out_valid <= class_valid;
      out_cw_start <= class_start;
      out_cw_end <= class_end;
      out_decision <= class_decision;
      out_sym_corrected <= class_symbols;
      out_uncorrectable <= class_uncorrectable;
      out_frame_error <= class_frame_error;
    end
  end

  assign codeword_event = out_cw_end;
  assign uncorrectable_event = out_uncorrectable;

  // RECORD AND WEIGHT OPERANDS
  // An uncorrectable codeword weighs all its hits alike, otherwise the clean
  // and corrected tallies take their own weights.
  logic [11:0] hit_total [3];
  logic [11:0] sequence_number;
  logic [3:0]  weight_first;
  logic [3:0]  weight_second;
  logic [11:0] operand_first [3];
  logic [11:0] operand_second [3];

  for (genvar e = 0; e < 3; e++) begin : g_total
    assign hit_total[e] = commit_clean[e] + commit_corrected[e];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      sequence_number <= 12'd0;
    end else begin
      record_valid <= commit_valid;
      if (commit_valid) begin
        sequence_number <= sequence_number + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      record_data <= {instance_number,
                      sequence_number,
                      commit_symbols,
                      commit_uncorrectable,
                      commit_frame_error,
                      commit_changed,
                      hit_total[2],
                      hit_total[1],
                      hit_total[0]};
      weight_second <= commit_weights[7:4];
      for (int e = 0; e < 3; e++) begin
        if (commit_uncorrectable) begin
          operand_first[e] <= hit_total[e];
          operand_second[e] <= 12'd0;
        end else begin
          operand_first[e] <= commit_clean[e];
          operand_second[e] <= commit_corrected[e];
        end
      end
      if (commit_uncorrectable) begin
        weight_first <= commit_weights[11:8];
      end else begin
        weight_first <= commit_weights[3:0];
      end
    end
  end

  // WEIGHTED PRODUCTS
  logic        product_valid;
  logic [15:0] product_first [3];
  logic [15:0] product_second [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      product_first[e] <= 16'(weight_first) * 16'(operand_first[e]);
      product_second[e] <= 16'(weight_second) * 16'(operand_second[e]);
    end
  end

  // INCREMENT
  // A codeword has at most 2720 hits an eye, so 16 bits hold the sum.
  logic        increment_valid;
  logic [15:0] increment [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      increment_valid <= 1'b0;
    end else begin
      increment_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      increment[e] <= product_first[e] + product_second[e];
    end
  end

  // HIT COUNTERS
  // A clear in the cycle of a commit leaves that commit's increment.
  for (genvar e = 0; e < 3; e++) begin : g_counter
    logic [47:0] count;
    logic [47:0] base;
    logic [47:0] addend;

    assign base = counter_clear ? 48'd0 : count;
    assign addend = increment_valid ? 48'(increment[e]) : 48'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 48'd0;
      end else begin
        count <= base + addend;
      end
    end

    assign hit_counts[48*e +: 48] = count;
  end

endmodule
