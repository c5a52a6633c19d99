// Eye tiles behind their port gates against a free-running copy.
module eye_tile_port_check #(
  parameter bit TRACE = 1'b0
) (
  input logic        clk,
  input logic        reset,
  input logic [9:0]  update_valid,
  input logic [59:0] update_phase,
  input logic [59:0] update_voltage,
  input logic        clear_command,
  input logic        stat_clear,
  input logic        freeze,
  input logic        read_request,
  input logic [10:0] read_index
);

  // COPIES
  // Each step of the proof is one clk edge. The copies' clock inputs are tied
  // high, and their flops load in a step exactly when their clock net is high
  // (see clock_enable_map.v), so a gated flop loads when its gate is enabled
  // and an SRAM takes an edge when its gate is. The copies differ only in
  // scan_en, which reaches nothing in fme_eye but the gates' test enables, so
  // every gate of the free copy is always open.
  logic        gated_read_done;
  logic [31:0] gated_read_data;
  logic        gated_clear_busy;
  logic        gated_frozen;
  logic [63:0] gated_drop_counts;
  logic        free_read_done;
  logic [31:0] free_read_data;
  logic        free_clear_busy;
  logic        free_frozen;
  logic [63:0] free_drop_counts;

  fme_eye u_gated (
    .clk            (1'b1),
    .reset          (reset),
    .scan_en        (1'b0),
    .update_valid   (update_valid),
    .update_phase   (update_phase),
    .update_voltage (update_voltage),
    .clear_command  (clear_command),
    .stat_clear     (stat_clear),
    .freeze         (freeze),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_done      (gated_read_done),
    .read_data      (gated_read_data),
    .clear_busy     (gated_clear_busy),
    .frozen         (gated_frozen),
    .drop_counts    (gated_drop_counts)
  );

  fme_eye u_free (
    .clk            (1'b1),
    .reset          (reset),
    .scan_en        (1'b1),
    .update_valid   (update_valid),
    .update_phase   (update_phase),
    .update_voltage (update_voltage),
    .clear_command  (clear_command),
    .stat_clear     (stat_clear),
    .freeze         (freeze),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_done      (free_read_done),
    .read_data      (free_read_data),
    .clear_busy     (free_clear_busy),
    .frozen         (free_frozen),
    .drop_counts    (free_drop_counts)
  );

  // SRAM READ DATA
  // The macros are cut, so their read data is free. It is the same in both
  // copies, which holds for the real macros while both copies make the same
  // accesses, as asserted below.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      assume (u_gated.ram_read_data[q] == u_free.ram_read_data[q]);
    end
  end

  // START
  // The proof starts in reset. Registers without reset start anywhere, so no
  // state after a reset is left out.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // TRACE INPUT
  // A wrong enable's trace fixes every UI's bin within its quarter and the
  // SRAM read data, which keeps the unrolled data paths of both copies
  // constant. The quarters, valid bits and control inputs stay free.
  if (TRACE) begin : g_trace
    always_comb begin
      for (int i = 0; i < 10; i++) begin
        assume (update_phase[6*i +: 4] == 4'(i));
        assume (update_voltage[6*i +: 6] == 6'(3 * i));
      end
      for (int q = 0; q < 4; q++) begin
        assume (u_free.ram_read_data[q] == 64'd0);
      end
    end
  end

  logic checking = 1'b0;   // from the first reset on

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // OUTPUTS
  always_comb begin
    if (checking) begin
      assert (gated_read_done == free_read_done);
      assert (gated_read_data == free_read_data);
      assert (gated_clear_busy == free_clear_busy);
      assert (gated_frozen == free_frozen);
      assert (gated_drop_counts == free_drop_counts);
    end
  end

  // SRAM ACCESSES
  // A macro makes an access when its clock takes an edge with chip enable
  // high. Both copies must make the same accesses to the same words.
  logic [3:0] gated_access;
  logic [3:0] free_access;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      gated_access[q] = u_gated.gated_clk[q] && u_gated.ram_chip_enable[q];
      free_access[q] = u_free.gated_clk[q] && u_free.ram_chip_enable[q];
    end
  end

  always_comb begin
    if (checking) begin
      assert (gated_access == free_access);
      for (int q = 0; q < 4; q++) begin
        if (free_access[q]) begin
          assert (u_gated.ram_write_enable[q] == u_free.ram_write_enable[q]);
          assert (u_gated.ram_address[q] == u_free.ram_address[q]);
        end
        if (free_access[q] && u_free.ram_write_enable[q]) begin
          assert (u_gated.ram_write_data[q] == u_free.ram_write_data[q]);
        end
      end
    end
  end

  // INVARIANTS FOR INDUCTION
  // Registers without reset agree only where they are read: an arrival entry
  // beside its valid bit, a queue entry while its place is taken, and each
  // pipeline stage's fields while the stage is valid. A trace checks the
  // outputs and SRAM accesses alone, because proving these in every step
  // costs minutes a step.
  if (!TRACE) begin : g_invariants
    always_comb begin
      if (checking) begin
        assert (u_gated.sweep_pending == u_free.sweep_pending);
        assert (u_gated.sweep_active == u_free.sweep_active);
        assert (u_gated.sweep_address == u_free.sweep_address);
        assert (u_gated.read_taken == u_free.read_taken);
        assert (u_gated.clear_busy == (u_gated.sweep_pending || u_gated.sweep_active));
        assert (!(u_gated.sweep_pending && u_gated.sweep_active));
        assert (u_gated.read_done || u_gated.read_data == 32'd0);
      end
    end

    // TILES
    // Each tile's registers are compared through a pair checker, since the
    // four tiles are separate instances that a loop cannot index.
`define TILE_PAIR(number) \
    eye_tile_pair_check u_tile``number``_pair ( \
      .checking            (checking), \
      .gated_arrival_entry (u_gated.arrival_entry), \
      .free_arrival_entry  (u_free.arrival_entry), \
      .gated_arrival_valid (u_gated.u_tile``number``.arrival_valid), \
      .free_arrival_valid  (u_free.u_tile``number``.arrival_valid), \
      .gated_arrival_total (u_gated.u_tile``number``.arrival_total), \
      .free_arrival_total  (u_free.u_tile``number``.arrival_total), \
      .gated_arrival_rank  (u_gated.u_tile``number``.arrival_rank), \
      .free_arrival_rank   (u_free.u_tile``number``.arrival_rank), \
      .gated_queue_entry   (u_gated.u_tile``number``.queue_entry), \
      .free_queue_entry    (u_free.u_tile``number``.queue_entry), \
      .gated_slot_free     (u_gated.u_tile``number``.slot_free), \
      .free_slot_free      (u_free.u_tile``number``.slot_free), \
      .gated_head          (u_gated.u_tile``number``.head), \
      .free_head           (u_free.u_tile``number``.head), \
      .gated_tail          (u_gated.u_tile``number``.tail), \
      .free_tail           (u_free.u_tile``number``.tail), \
      .gated_count         (u_gated.u_tile``number``.count), \
      .free_count          (u_free.u_tile``number``.count), \
      .gated_dropped       (u_gated.u_tile``number``.dropped), \
      .free_dropped        (u_free.u_tile``number``.dropped), \
      .gated_drop_count    (u_gated.u_tile``number``.drop_count), \
      .free_drop_count     (u_free.u_tile``number``.drop_count), \
      .gated_s1_valid      (u_gated.u_tile``number``.s1_valid), \
      .free_s1_valid       (u_free.u_tile``number``.s1_valid), \
      .gated_s1_update     (u_gated.u_tile``number``.s1_update), \
      .free_s1_update      (u_free.u_tile``number``.s1_update), \
      .gated_s1_address    (u_gated.u_tile``number``.s1_address), \
      .free_s1_address     (u_free.u_tile``number``.s1_address), \
      .gated_s1_lane       (u_gated.u_tile``number``.s1_lane), \
      .free_s1_lane        (u_free.u_tile``number``.s1_lane), \
      .gated_s1_forward    (u_gated.u_tile``number``.s1_forward), \
      .free_s1_forward     (u_free.u_tile``number``.s1_forward), \
      .gated_s2_valid      (u_gated.u_tile``number``.s2_valid), \
      .free_s2_valid       (u_free.u_tile``number``.s2_valid), \
      .gated_write_slot    (u_gated.u_tile``number``.write_slot), \
      .free_write_slot     (u_free.u_tile``number``.write_slot), \
      .gated_s2_address    (u_gated.u_tile``number``.s2_address), \
      .free_s2_address     (u_free.u_tile``number``.s2_address), \
      .gated_s2_lane       (u_gated.u_tile``number``.s2_lane), \
      .free_s2_lane        (u_free.u_tile``number``.s2_lane), \
      .gated_word          (u_gated.u_tile``number``.word), \
      .free_word           (u_free.u_tile``number``.word) \
    );

    `TILE_PAIR(0)
    `TILE_PAIR(1)
    `TILE_PAIR(2)
    `TILE_PAIR(3)

`undef TILE_PAIR
  end

endmodule
