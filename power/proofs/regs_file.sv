// Hold checks for the registers behind the register file gate.
module regs_file_check (
  input logic        clk,
  input logic        reset,
  input logic        clock_enable,
  input logic [10:0] read_index,
  input logic        enable,
  input logic [2:0]  instance_number,
  input logic        eye_freeze,
  input logic [17:0] stage_phase_centre,
  input logic [17:0] stage_voltage_centre,
  input logic [17:0] stage_width,
  input logic [17:0] stage_height,
  input logic [11:0] stage_slope,
  input logic [11:0] stage_weights,
  input logic [31:0] codewords,
  input logic        codewords_low_full,
  input logic [31:0] uncorrectable,
  input logic        uncorrectable_low_full,
  input logic [15:0] frame_errors,
  input logic [15:0] missing_markers,
  input logic [15:0] chain_drops,
  input logic [47:0] hits_high,
  input logic [31:0] response_rdata,
  input logic        response_error
);

  logic checking = 1'b0;   // from the first reset on

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // FILE CLOCK
  always_ff @(posedge clk) begin
    if (checking && !$past(clock_enable)) begin
      assert (read_index == $past(read_index));
      assert (enable == $past(enable));
      assert (instance_number == $past(instance_number));
      assert (eye_freeze == $past(eye_freeze));
      assert (stage_phase_centre == $past(stage_phase_centre));
      assert (stage_voltage_centre == $past(stage_voltage_centre));
      assert (stage_width == $past(stage_width));
      assert (stage_height == $past(stage_height));
      assert (stage_slope == $past(stage_slope));
      assert (stage_weights == $past(stage_weights));
      assert (codewords == $past(codewords));
      assert (codewords_low_full == $past(codewords_low_full));
      assert (uncorrectable == $past(uncorrectable));
      assert (uncorrectable_low_full == $past(uncorrectable_low_full));
      assert (frame_errors == $past(frame_errors));
      assert (missing_markers == $past(missing_markers));
      assert (chain_drops == $past(chain_drops));
      assert (hits_high == $past(hits_high));
      assert (response_rdata == $past(response_rdata));
      assert (response_error == $past(response_error));
    end
  end

endmodule

bind fme_regs regs_file_check u_file_check (
  .*,
  .clock_enable (u_file_gate.enable)
);
