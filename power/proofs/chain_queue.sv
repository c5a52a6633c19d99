// Hold checks for the registers behind the chain queue gate.
module chain_queue_check (
  input logic        clk,
  input logic        reset,
  input logic        clock_enable,
  input logic [63:0] queue [4]
);

  logic checking = 1'b0;   // from the first reset on

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // QUEUE CLOCK
  always_ff @(posedge clk) begin
    if (checking && !$past(clock_enable)) begin
      assert (queue == $past(queue));
    end
  end

endmodule

bind fme_chain chain_queue_check u_queue_check (
  .*,
  .clock_enable (u_queue_gate.enable)
);
