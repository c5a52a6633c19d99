// Hold checks for the registers behind the mask commit gate.
module mask_commit_check (
  input logic        clk,
  input logic        reset,
  input logic        clock_enable,
  input logic [17:0] working_phase_centre,
  input logic [17:0] working_voltage_centre,
  input logic [17:0] working_width,
  input logic [17:0] working_height,
  input logic [11:0] working_slope,
  input logic [11:0] working_weights,
  input logic [11:0] codeword_weights,
  input logic        commit_uncorrectable,
  input logic        commit_frame_error,
  input logic [11:0] commit_weights,
  input logic [11:0] commit_clean [3],
  input logic [11:0] commit_corrected [3],
  input logic [3:0]  commit_symbols,
  input logic [6:0]  commit_changed,
  input logic [63:0] record_data,
  input logic [3:0]  weight_first,
  input logic [3:0]  weight_second,
  input logic [11:0] operand_first [3],
  input logic [11:0] operand_second [3],
  input logic [47:0] count [3]            // g_counter[e].count
);

  logic checking = 1'b0;   // from the first reset on

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // COMMIT CLOCK
  always_ff @(posedge clk) begin
    if (checking && !$past(clock_enable)) begin
      assert (working_phase_centre == $past(working_phase_centre));
      assert (working_voltage_centre == $past(working_voltage_centre));
      assert (working_width == $past(working_width));
      assert (working_height == $past(working_height));
      assert (working_slope == $past(working_slope));
      assert (working_weights == $past(working_weights));
      assert (codeword_weights == $past(codeword_weights));
      assert (commit_uncorrectable == $past(commit_uncorrectable));
      assert (commit_frame_error == $past(commit_frame_error));
      assert (commit_weights == $past(commit_weights));
      assert (commit_clean == $past(commit_clean));
      assert (commit_corrected == $past(commit_corrected));
      assert (commit_symbols == $past(commit_symbols));
      assert (commit_changed == $past(commit_changed));
      assert (record_data == $past(record_data));
      assert (weight_first == $past(weight_first));
      assert (weight_second == $past(weight_second));
      assert (operand_first == $past(operand_first));
      assert (operand_second == $past(operand_second));
      assert (count == $past(count));
    end
  end

endmodule

bind fme_mask mask_commit_check u_commit_check (
  .*,
  .clock_enable (u_commit_gate.enable),
  .count ('{g_counter[0].count, g_counter[1].count, g_counter[2].count})
);
