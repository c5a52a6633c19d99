// Hold checks for the syndrome outputs behind their gate.
module syndrome_output_check (
  input logic         clk,
  input logic         reset,
  input logic         clock_enable,
  input logic [299:0] syndromes
);

  logic checking = 1'b0;   // from the first reset on

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // SYNDROME CLOCK
  always_ff @(posedge clk) begin
    if (checking && !$past(clock_enable)) begin
      assert (syndromes == $past(syndromes));
    end
  end

endmodule

bind fme_syndrome syndrome_output_check u_syndrome_check (
  .*,
  .clock_enable (u_syndrome_gate.enable)
);
