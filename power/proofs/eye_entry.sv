// Hold checks for the registers behind the eye entry gate.
module eye_entry_check (
  input logic        clk,
  input logic        reset,
  input logic        clock_enable,
  input logic [99:0] arrival_entry,
  input logic        read_done,
  input logic [31:0] read_data
);

  logic checking = 1'b0;   // from the first reset on

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // ENTRY AND READ CLOCK
  always_ff @(posedge clk) begin
    if (checking && !$past(clock_enable)) begin
      assert (arrival_entry == $past(arrival_entry));
      assert (read_done == $past(read_done));
      assert (read_data == $past(read_data));
    end
  end

  // READ DATA INVARIANT
  // The free clock clears read_data one cycle after a returned word, an edge
  // the gate passes only because read_done is still high. Induction needs
  // this invariant to rule out a nonzero read_data held with read_done low.
  always_ff @(posedge clk) begin
    if (checking && !read_done) begin
      assert (read_data == 32'd0);
    end
  end

endmodule

bind fme_eye eye_entry_check u_entry_check (
  .*,
  .clock_enable (u_entry_gate.enable)
);
