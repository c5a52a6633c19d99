// Hold checks for the registers behind the tile queue gate.
module eye_tile_queue_check (
  input logic        clk,
  input logic        reset,
  input logic        clock_enable,
  input logic [9:0]  arrival_valid,
  input logic [3:0]  arrival_total,
  input logic [3:0]  arrival_rank [1:9],
  input logic [9:0]  queue_entry [16],
  input logic [15:0] slot_free,
  input logic [3:0]  head,
  input logic [3:0]  tail,
  input logic [4:0]  count,
  input logic [3:0]  dropped,
  input logic [15:0] drop_count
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
      assert (arrival_valid == $past(arrival_valid));
      assert (arrival_total == $past(arrival_total));
      assert (arrival_rank == $past(arrival_rank));
      assert (queue_entry == $past(queue_entry));
      assert (slot_free == $past(slot_free));
      assert (head == $past(head));
      assert (tail == $past(tail));
      assert (count == $past(count));
      assert (dropped == $past(dropped));
      assert (drop_count == $past(drop_count));
    end
  end

endmodule

bind fme_eye_tile eye_tile_queue_check u_queue_check (
  .*,
  .clock_enable (u_queue_gate.enable)
);
