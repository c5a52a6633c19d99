// Input registers and 272-beat codeword framing with one beat of look-ahead.
module fme_frame
  import fme_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         rec_cw_start,
  input  logic [19:0]  rec_decision,
  input  logic [59:0]  rec_phase,
  input  logic [59:0]  rec_voltage,
  output logic [139:0] beat_data,
  output logic [3:0]   beat_flags,        // {frame_error, cw_end, cw_start, framed}
  output logic         framed,
  output logic         frame_error_event,
  output logic         missing_marker_event
);

  localparam int LAST_INDEX = CodewordBeats - 1;

  // INPUT REGISTERS
  // Nothing may sit in front of these, and they carry no reset, because the
  // south ports have only the input budget left inside the block.
  logic         input_marker;
  logic [139:0] input_data;

  always_ff @(posedge clk) begin
    input_marker <= rec_cw_start;
    input_data <= {rec_voltage, rec_phase, rec_decision};
  end

  // FRAMING STATE
  // The look-ahead register holds beat n while beat n+1 waits in the input
  // register, so beat n's end flags can depend on beat n+1's marker.
  logic       ahead_framed;
  logic       ahead_start;
  logic       ahead_last;
  logic [8:0] ahead_index;
  logic       due_marker;
  logic       early_marker;
  logic       start_next;
  logic       framed_next;
  logic [8:0] index_next;

  assign due_marker = ahead_framed & ahead_last;
  assign early_marker = ahead_framed & ~ahead_last & input_marker;
  assign start_next = input_marker & enable;
  assign framed_next = start_next | (ahead_framed & ~ahead_last & ~input_marker);
  assign index_next = start_next ? 9'd0 : ahead_index + 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_framed <= 1'b0;
      ahead_start <= 1'b0;
      ahead_last <= 1'b0;
      ahead_index <= 9'd0;
    end else begin
      ahead_framed <= framed_next;
      ahead_start <= start_next;
      ahead_last <= framed_next & (index_next == 9'(LAST_INDEX));
      ahead_index <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= input_data;
  end

  // BEAT FLAGS
  logic cw_end;

  assign cw_end = ahead_framed & (ahead_last | input_marker);
  assign beat_flags = {early_marker, cw_end, ahead_start, ahead_framed};
  assign framed = ahead_framed;

  // FRAMING EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error_event <= 1'b0;
      missing_marker_event <= 1'b0;
    end else begin
      frame_error_event <= early_marker;
      missing_marker_event <= due_marker & ~input_marker & enable;
    end
  end

endmodule
