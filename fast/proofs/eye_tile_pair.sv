// Registers of one eye tile in the gated copy and the free copy.
module eye_tile_pair_check (
  input logic        checking,
  input logic [99:0] gated_arrival_entry,
  input logic [99:0] free_arrival_entry,
  input logic [9:0]  gated_arrival_valid,
  input logic [9:0]  free_arrival_valid,
  input logic [3:0]  gated_arrival_total,
  input logic [3:0]  free_arrival_total,
  input logic [3:0]  gated_arrival_rank [1:9],
  input logic [3:0]  free_arrival_rank [1:9],
  input logic [9:0]  gated_queue_entry [16],
  input logic [9:0]  free_queue_entry [16],
  input logic [15:0] gated_slot_free,
  input logic [15:0] free_slot_free,
  input logic [3:0]  gated_head,
  input logic [3:0]  free_head,
  input logic [3:0]  gated_tail,
  input logic [3:0]  free_tail,
  input logic [4:0]  gated_count,
  input logic [4:0]  free_count,
  input logic [3:0]  gated_dropped,
  input logic [3:0]  free_dropped,
  input logic [15:0] gated_drop_count,
  input logic [15:0] free_drop_count,
  input logic        gated_s1_valid,
  input logic        free_s1_valid,
  input logic        gated_s1_update,
  input logic        free_s1_update,
  input logic [7:0]  gated_s1_address,
  input logic [7:0]  free_s1_address,
  input logic [3:0]  gated_s1_lane,
  input logic [3:0]  free_s1_lane,
  input logic        gated_s1_forward,
  input logic        free_s1_forward,
  input logic        gated_s2_valid,
  input logic        free_s2_valid,
  input logic        gated_write_slot,
  input logic        free_write_slot,
  input logic [7:0]  gated_s2_address,
  input logic [7:0]  free_s2_address,
  input logic [3:0]  gated_s2_lane,
  input logic [3:0]  free_s2_lane,
  input logic [63:0] gated_word,
  input logic [63:0] free_word
);

  // REGISTERS WITH RESET
  always_comb begin
    if (checking) begin
      assert (gated_arrival_valid == free_arrival_valid);
      assert (gated_arrival_total == free_arrival_total);
      assert (gated_slot_free == free_slot_free);
      assert (gated_head == free_head);
      assert (gated_tail == free_tail);
      assert (gated_count == free_count);
      assert (gated_dropped == free_dropped);
      assert (gated_drop_count == free_drop_count);
      assert (gated_s1_valid == free_s1_valid);
      assert (gated_s2_valid == free_s2_valid);
      assert (gated_write_slot == free_write_slot);
    end
  end

  // REGISTERS WITHOUT RESET
  always_comb begin
    if (checking) begin
      for (int i = 0; i < 10; i++) begin
        if (free_arrival_valid[i]) begin
          assert (gated_arrival_entry[10*i +: 10] == free_arrival_entry[10*i +: 10]);
        end
      end
      for (int i = 1; i < 10; i++) begin
        if (free_arrival_valid[i]) begin
          assert (gated_arrival_rank[i] == free_arrival_rank[i]);
        end
      end
      for (int j = 0; j < 16; j++) begin
        if (!free_slot_free[j]) begin
          assert (gated_queue_entry[j] == free_queue_entry[j]);
        end
      end
    end
  end

  // QUEUE OCCUPANCY
  // Each arrival is ranked among the valid ones before it, and the taken
  // places run from the head for count places, so the entries that the queue
  // writes and pops are ones that agree.
  always_comb begin
    if (checking) begin
      assert (free_arrival_total == 4'($countones(free_arrival_valid)));
      for (int i = 1; i < 10; i++) begin
        if (free_arrival_valid[i]) begin
          assert (free_arrival_rank[i] == 4'($countones(free_arrival_valid & 10'((1 << i) - 1))));
        end
      end
      assert (free_count <= 5'd16);
      assert (free_tail == free_head + free_count[3:0]);
      for (int j = 0; j < 16; j++) begin
        assert (free_slot_free[j] == ({1'b0, 4'(j - free_head)} >= free_count));
      end
    end
  end

  // PIPELINE
  // A write slot follows a valid stage 1, and a forward from stage 2 needs
  // the write slot.
  always_comb begin
    if (checking) begin
      assert (!free_write_slot || free_s2_valid);
      assert (!(free_s1_valid && free_s1_forward) || free_write_slot);
    end
    if (checking && free_s1_valid) begin
      assert (gated_s1_update == free_s1_update);
      assert (gated_s1_address == free_s1_address);
      assert (gated_s1_lane == free_s1_lane);
      assert (gated_s1_forward == free_s1_forward);
    end
    if (checking && free_s2_valid) begin
      assert (gated_s2_address == free_s2_address);
      assert (gated_s2_lane == free_s2_lane);
      assert (gated_word == free_word);
    end
  end

endmodule
