// Reset synchronizer, asserted asynchronously and released on clk.
module fme_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic [1:0] cleared_stage;   // asynchronously cleared
  logic       plain_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      cleared_stage <= 2'b00;
    end else begin
      cleared_stage <= {cleared_stage[0], 1'b1};
    end
  end

  // The plain stages delay assertion by two edges so that every load sees the
  // reset change on the same edge, never between edges.
  always_ff @(posedge clk) begin
    plain_stage <= cleared_stage[1];
    sync_reset_n <= plain_stage;
  end

endmodule
