// One quarter of the eye image: update queue, read-modify-write and port control.
module fme_eye_tile #(
  parameter logic [1:0] QUARTER = 2'd0
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,

  // arrivals
  input  logic [9:0]  update_valid,
  input  logic [19:0] update_quarter,      // phase[5:4] of each UI
  input  logic [99:0] arrival_entry,       // {phase[3:0], voltage} of each UI, one cycle later
  input  logic        stat_clear,
  output logic [15:0] drop_count,

  // port control
  input  logic        hold,                // clear pending or sweep running
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,
  input  logic        read_pending,
  input  logic [8:0]  read_location,       // {word address, half}
  output logic        read_issue,
  output logic        in_flight,
  output logic        read_valid,
  output logic [31:0] read_word,
  output logic        gate_enable,

  // SRAM
  output logic        ram_chip_enable,
  output logic        ram_write_enable,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  // ARRIVAL RANKS
  // Each UI of this quarter is ranked among the earlier ones of its beat, and
  // the ranks are registered so that the insert below starts from flops.
  logic [9:0] hit;
  logic [1:0] pair_01;
  logic [1:0] pair_23;
  logic [1:0] pair_45;
  logic [1:0] pair_67;
  logic [1:0] pair_89;
  logic [2:0] quad_0123;
  logic [2:0] quad_4567;
  logic [1:0] triple_456;
  logic [3:0] octet;
  logic [3:0] rank_next [1:9];       // UI 0 always ranks first
  logic [3:0] total_next;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      hit[i] = update_valid[i] && (update_quarter[2*i +: 2] == QUARTER);
    end
  end

  assign pair_01 = {1'b0, hit[0]} + {1'b0, hit[1]};
  assign pair_23 = {1'b0, hit[2]} + {1'b0, hit[3]};
  assign pair_45 = {1'b0, hit[4]} + {1'b0, hit[5]};
  assign pair_67 = {1'b0, hit[6]} + {1'b0, hit[7]};
  assign pair_89 = {1'b0, hit[8]} + {1'b0, hit[9]};
  assign quad_0123 = {1'b0, pair_01} + {1'b0, pair_23};
  assign quad_4567 = {1'b0, pair_45} + {1'b0, pair_67};
  assign triple_456 = pair_45 + {1'b0, hit[6]};
  assign octet = {1'b0, quad_0123} + {1'b0, quad_4567};

  assign rank_next[1] = {3'd0, hit[0]};
  assign rank_next[2] = {2'd0, pair_01};
  assign rank_next[3] = {2'd0, pair_01} + {3'd0, hit[2]};
  assign rank_next[4] = {1'b0, quad_0123};
  assign rank_next[5] = {1'b0, quad_0123} + {3'd0, hit[4]};
  assign rank_next[6] = {1'b0, quad_0123} + {2'd0, pair_45};
  assign rank_next[7] = {1'b0, quad_0123} + {2'd0, triple_456};
  assign rank_next[8] = octet;
  assign rank_next[9] = octet + {3'd0, hit[8]};
  assign total_next = octet + {2'd0, pair_89};

  logic [9:0] arrival_valid;
  logic [3:0] arrival_rank [1:9];
  logic [3:0] arrival_total;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 10'd0;
      arrival_total <= 4'd0;
    end else begin
      arrival_valid <= hit;
      arrival_total <= total_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 10; i++) begin
      arrival_rank[i] <= rank_next[i];
    end
  end

  // QUEUE INSERT
  // The queue counts as full with 16 entries held at the start of the cycle.
  // An entry popped in the same cycle frees its place for the next beat only.
  // Free places always run on from the tail, which lets a UI be taken exactly
  // when its target place is free, without a compare against the count.
  logic [9:0]  queue_entry [16];
  logic [15:0] slot_free;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic [4:0]  space;
  logic [3:0]  accepted;
  logic [4:0]  count_added;
  logic        pop;

  assign space = 5'd16 - count;
  assign accepted = ({1'b0, arrival_total} < space) ? arrival_total : space[3:0];
  assign count_added = count + {1'b0, accepted};

  logic [3:0]  target [10];
  logic [9:0]  slot_select [16];
  logic [15:0] entry_write;
  logic [9:0]  entry_data [16];

  always_comb begin
    target[0] = tail;
    for (int i = 1; i < 10; i++) begin
      target[i] = tail + arrival_rank[i];
    end
  end

  // The selects of one entry are exclusive, so they are ORed rather than
  // chained in priority.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      entry_data[j] = 10'd0;
      for (int i = 0; i < 10; i++) begin
        slot_select[j][i] = arrival_valid[i] && slot_free[j] && (target[i] == 4'(j));
        entry_data[j] = entry_data[j] | ({10{slot_select[j][i]}} & arrival_entry[10*i +: 10]);
      end
      entry_write[j] = |slot_select[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (entry_write[j]) begin
        queue_entry[j] <= entry_data[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= 16'hFFFF;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (pop && head == 4'(j)) begin
          slot_free[j] <= 1'b1;
        end else if (entry_write[j]) begin
          slot_free[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      head <= head + 4'(pop);
      tail <= tail + accepted;
      count <= pop ? count_added - 5'd1 : count_added;
    end
  end

  // DROP COUNTER
  // Drops are registered before they are added, to keep the count off the
  // insert path.
  logic [3:0]  dropped;
  logic [16:0] drop_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 4'd0;
    end else begin
      dropped <= arrival_total - accepted;
    end
  end

  assign drop_sum = {1'b0, drop_count} + {13'd0, dropped};

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 16'd0;
    end else if (stat_clear) begin
      drop_count <= {12'd0, dropped};
    end else if (drop_sum[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // PORT GRANT
  // A read reserves the port two cycles later for its write. A pending image
  // read goes ahead of the queue, and nothing starts while a clear is pending
  // or sweeping.
  logic       s1_valid;
  logic       s1_update;
  logic       s1_forward;
  logic [7:0] s1_address;
  logic [3:0] s1_lane;                   // one-hot count within the word
  logic       s2_valid;
  logic       write_slot;                // stage 2 holds an update
  logic [7:0] s2_address;
  logic [3:0] s2_lane;
  logic       port_free;
  logic       queue_ready;
  logic       drain_issue;
  logic       issue;
  logic [9:0] head_entry;
  logic [7:0] issue_address;
  logic [1:0] issue_lane;

  // The address and lane are chosen by the request alone, not by the grant,
  // because the SRAM ignores them whenever nothing issues.
  assign head_entry = queue_entry[head];
  assign queue_ready = (count != 5'd0) && !hold;
  assign port_free = !write_slot && !hold;
  assign read_issue = read_pending && port_free;
  assign drain_issue = queue_ready && !write_slot && !read_pending;
  assign issue = read_issue || drain_issue;
  assign pop = drain_issue;
  assign issue_address = read_pending ? read_location[8:1] : head_entry[9:2];
  assign issue_lane = read_pending ? {read_location[0], 1'b0} : head_entry[1:0];

  // READ-MODIFY-WRITE
  // Stage 1 waits for the SRAM, stage 2 holds the registered word and writes
  // it back. A read that follows an update of the same word by one cycle
  // takes the word being written, since the SRAM still holds the old one.
  logic [63:0] word;
  logic [63:0] write_word;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      write_slot <= s1_valid && s1_update;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_update <= drain_issue;
    s1_address <= issue_address;
    s1_lane <= 4'b0001 << issue_lane;
    s1_forward <= issue && s1_valid && s1_update && (issue_address == s1_address);
    s2_address <= s1_address;
    s2_lane <= s1_lane;
  end

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      word <= s1_forward ? write_word : ram_read_data;
    end
  end

  // INCREMENT
  // Each lane adds its step through a prefix AND tree rather than a carry
  // chain, to keep the SRAM write path inside the write slot.
  function automatic logic [15:0] ones_through(input logic [15:0] bits);
    logic [15:0] prefix;
    prefix = bits;
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 16; k++) begin
        if (k[d]) begin
          prefix[k] = prefix[k] & prefix[((k >> d) << d) - 1];
        end
      end
    end
    return prefix;
  endfunction

  logic [15:0] lane_ones [4];
  logic [3:0]  lane_step;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_ones[l] = ones_through(word[16*l +: 16]);
      lane_step[l] = s2_lane[l] && !lane_ones[l][15];
      write_word[16*l] = word[16*l] ^ lane_step[l];
      for (int k = 1; k < 16; k++) begin
        write_word[16*l+k] = word[16*l+k] ^ (lane_step[l] && lane_ones[l][k-1]);
      end
    end
  end

  // SRAM PORT
  assign ram_chip_enable = write_slot || sweep_active || (read_pending && !hold) || queue_ready;
  assign ram_write_enable = write_slot || sweep_active;
  assign ram_address = sweep_active ? sweep_address : (write_slot ? s2_address : issue_address);
  assign ram_write_data = write_slot ? write_word : 64'd0;           // zero for the sweep

  // STATUS
  assign read_valid = s2_valid && !write_slot;
  assign read_word = (s2_lane[3] || s2_lane[2]) ? word[63:32] : word[31:0];
  assign in_flight = s1_valid || s2_valid;
  assign gate_enable = (count != 5'd0) || s1_valid || s2_valid || hold || read_pending || reset;

endmodule
