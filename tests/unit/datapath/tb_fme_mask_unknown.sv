// Four-state testbench of fme_mask: unknown buffer contents never reach a control output.
module tb_fme_mask_unknown;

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

  int failures = 0;
  int checks = 0;

  // Control outputs must be known, and 0 while nothing primed has arrived.
  task automatic check_quiet(string phase);
    logic [186:0] control;
    control = {out_valid, out_cw_start, out_cw_end, out_decision, out_sym_corrected, out_uncorrectable,
               out_frame_error, apply_pending, hit_counts, update_valid, record_valid,
               codeword_event, uncorrectable_event};
    checks++;
    if (control !== '0) begin
      if (failures < 10) begin
        $display("FAIL: %s: control outputs %h", phase, control);
      end
      failures++;
    end
  endtask

  task automatic check_known(string phase);
    logic [186:0] control;
    control = {out_valid, out_cw_start, out_cw_end, out_decision, out_sym_corrected, out_uncorrectable,
               out_frame_error, apply_pending, hit_counts, update_valid, record_valid,
               codeword_event, uncorrectable_event};
    checks++;
    if ((^control) === 1'bx || (record_valid === 1'b1 && (^record_data) === 1'bx)) begin
      if (failures < 10) begin
        $display("FAIL: %s: unknown control output %h", phase, control);
      end
      failures++;
    end
  endtask

  initial begin
    // everything unknown, as before the first reset edge
    reset = 1'b1;
    delayed_data = 'x;
    delayed_flags = 'x;
    delayed_primed = 1'bx;
    {error_valid, error_value, error_last, uncorrectable} = 'x;
    {stage_phase_centre, stage_voltage_centre, stage_width, stage_height, stage_slope, stage_weights} = 'x;
    {apply_command, counter_clear, instance_number} = 'x;
    repeat (3) @(negedge clk);

    // the reset has reached the units that drive these inputs
    delayed_primed = 1'b0;
    {error_valid, error_value, error_last, uncorrectable} = '0;
    {stage_phase_centre, stage_voltage_centre, stage_width, stage_height, stage_slope, stage_weights} = '0;
    {apply_command, counter_clear, instance_number} = '0;
    repeat (20) @(negedge clk);
    check_quiet("in reset");

    // buffer not yet primed: its words and flags are unknown
    reset = 1'b0;
    for (int c = 0; c < 320; c++) begin
      @(negedge clk);
      check_quiet("unprimed");
    end

    // primed one-beat and short codewords with known data
    stage_width = {3{6'd40}};
    stage_height = {3{6'd40}};
    stage_phase_centre = {3{6'd32}};
    stage_voltage_centre = {3{6'd32}};
    stage_slope = {3{4'd4}};
    stage_weights = 12'h321;
    apply_command = 1'b1;
    @(negedge clk);
    apply_command = 1'b0;
    delayed_primed = 1'b1;
    for (int c = 0; c < 200; c++) begin
      delayed_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      delayed_flags = (c % 5 == 0) ? 4'b0011 : ((c % 5 == 4) ? 4'b0101 : 4'b0001);
      error_valid = 1'b1;
      error_value = (c % 7 == 0) ? 20'h00401 : 20'd0;
      error_last = c % 5 == 4;
      uncorrectable = (c % 15 == 4);
      counter_clear = (c % 50 == 0);
      @(negedge clk);
      check_known("primed");
    end
    delayed_flags = '0;
    error_valid = 1'b0;
    repeat (10) @(negedge clk);
    check_known("after traffic");
    if (hit_counts === '0) begin
      $display("FAIL: no hits counted");
      failures++;
    end

    $display("fme_mask four-state: %0d checks", checks);
    if (failures == 0) begin
      $display("PASS fme_mask four-state");
    end else begin
      $display("FAIL fme_mask four-state: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
