// Eye image of changed UIs in four phase tiles, with clear sweep and APB reads.
module fme_eye (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [9:0]  update_valid,
  input  logic [59:0] update_phase,
  input  logic [59:0] update_voltage,

  input  logic        clear_command,
  input  logic        stat_clear,

  input  logic        read_request,
  input  logic [10:0] read_index,
  output logic        read_done,
  output logic [31:0] read_data,

  output logic        clear_busy,
  output logic [63:0] drop_counts
);

  // ARRIVAL ENTRIES
  // The entry fields are the same for every tile, so they are registered once
  // here beside the tiles' own ranks.
  logic [99:0] arrival_entry;
  logic [19:0] update_quarter;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (update_valid[i]) begin
        arrival_entry[10*i +: 10] <= {update_phase[6*i +: 4], update_voltage[6*i +: 6]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      update_quarter[2*i +: 2] = update_phase[6*i+4 +: 2];
    end
  end

  // CLEAR SWEEP
  // The sweep waits until no read-modify-write is in flight in any tile, and
  // the core reset starts one so that the image is zero after every reset.
  logic [3:0] in_flight;
  logic       sweep_pending;
  logic       sweep_active;
  logic [7:0] sweep_address;

  // clear_busy is its own flop, equal to pending or active, because it holds
  // every tile's issue and sits early on the queue's count path.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
      clear_busy <= 1'b1;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
        clear_busy <= 1'b0;
      end
    end else if (sweep_pending) begin
      if (in_flight == 4'd0) begin
        sweep_pending <= 1'b0;
        sweep_active <= 1'b1;
      end
    end else if (clear_command) begin
      sweep_pending <= 1'b1;
      clear_busy <= 1'b1;
    end
  end

  // APB READ
  // The request stays high until the core sees read_done, so the issue is
  // remembered until the request falls to avoid reading the word twice.
  logic        read_taken;
  logic [3:0]  read_pending;
  logic [3:0]  read_issue;
  logic [3:0]  read_valid;
  logic [31:0] read_word [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_pending[q] = read_request && !read_taken && (read_index[10:9] == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= 1'b0;
    end else if (!read_request) begin
      read_taken <= 1'b0;
    end else if (read_issue != 4'd0) begin
      read_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_done <= (read_valid != 4'd0);
      read_data <= ({32{read_valid[0]}} & read_word[0])
                 | ({32{read_valid[1]}} & read_word[1])
                 | ({32{read_valid[2]}} & read_word[2])
                 | ({32{read_valid[3]}} & read_word[3]);
    end
  end

  // TILES
  logic [3:0]  gate_enable;
  logic [3:0]  gated_clk;
  logic [3:0]  ram_chip_enable;
  logic [3:0]  ram_write_enable;
  logic [7:0]  ram_address [4];
  logic [63:0] ram_write_data [4];
  logic [63:0] ram_read_data [4];

  fme_eye_tile #(.QUARTER(2'd0)) u_tile0 (
    .clk              (clk),
    .gated_clk        (gated_clk[0]),
    .reset            (reset),
    .update_valid     (update_valid),
    .update_quarter   (update_quarter),
    .arrival_entry    (arrival_entry),
    .stat_clear       (stat_clear),
    .drop_count       (drop_counts[15:0]),
    .hold             (clear_busy),
    .sweep_active     (sweep_active),
    .sweep_address    (sweep_address),
    .read_pending     (read_pending[0]),
    .read_location    (read_index[8:0]),
    .read_issue       (read_issue[0]),
    .in_flight        (in_flight[0]),
    .read_valid       (read_valid[0]),
    .read_word        (read_word[0]),
    .gate_enable      (gate_enable[0]),
    .ram_chip_enable  (ram_chip_enable[0]),
    .ram_write_enable (ram_write_enable[0]),
    .ram_address      (ram_address[0]),
    .ram_write_data   (ram_write_data[0]),
    .ram_read_data    (ram_read_data[0])
  );

  fme_eye_tile #(.QUARTER(2'd1)) u_tile1 (
    .clk              (clk),
    .gated_clk        (gated_clk[1]),
    .reset            (reset),
    .update_valid     (update_valid),
    .update_quarter   (update_quarter),
    .arrival_entry    (arrival_entry),
    .stat_clear       (stat_clear),
    .drop_count       (drop_counts[31:16]),
    .hold             (clear_busy),
    .sweep_active     (sweep_active),
    .sweep_address    (sweep_address),
    .read_pending     (read_pending[1]),
    .read_location    (read_index[8:0]),
    .read_issue       (read_issue[1]),
    .in_flight        (in_flight[1]),
    .read_valid       (read_valid[1]),
    .read_word        (read_word[1]),
    .gate_enable      (gate_enable[1]),
    .ram_chip_enable  (ram_chip_enable[1]),
    .ram_write_enable (ram_write_enable[1]),
    .ram_address      (ram_address[1]),
    .ram_write_data   (ram_write_data[1]),
    .ram_read_data    (ram_read_data[1])
  );

  fme_eye_tile #(.QUARTER(2'd2)) u_tile2 (
    .clk              (clk),
    .gated_clk        (gated_clk[2]),
    .reset            (reset),
    .update_valid     (update_valid),
    .update_quarter   (update_quarter),
    .arrival_entry    (arrival_entry),
    .stat_clear       (stat_clear),
    .drop_count       (drop_counts[47:32]),
    .hold             (clear_busy),
    .sweep_active     (sweep_active),
    .sweep_address    (sweep_address),
    .read_pending     (read_pending[2]),
    .read_location    (read_index[8:0]),
    .read_issue       (read_issue[2]),
    .in_flight        (in_flight[2]),
    .read_valid       (read_valid[2]),
    .read_word        (read_word[2]),
    .gate_enable      (gate_enable[2]),
    .ram_chip_enable  (ram_chip_enable[2]),
    .ram_write_enable (ram_write_enable[2]),
    .ram_address      (ram_address[2]),
    .ram_write_data   (ram_write_data[2]),
    .ram_read_data    (ram_read_data[2])
  );

  fme_eye_tile #(.QUARTER(2'd3)) u_tile3 (
    .clk              (clk),
    .gated_clk        (gated_clk[3]),
    .reset            (reset),
    .update_valid     (update_valid),
    .update_quarter   (update_quarter),
    .arrival_entry    (arrival_entry),
    .stat_clear       (stat_clear),
    .drop_count       (drop_counts[63:48]),
    .hold             (clear_busy),
    .sweep_active     (sweep_active),
    .sweep_address    (sweep_address),
    .read_pending     (read_pending[3]),
    .read_location    (read_index[8:0]),
    .read_issue       (read_issue[3]),
    .in_flight        (in_flight[3]),
    .read_valid       (read_valid[3]),
    .read_word        (read_word[3]),
    .gate_enable      (gate_enable[3]),
    .ram_chip_enable  (ram_chip_enable[3]),
    .ram_write_enable (ram_write_enable[3]),
    .ram_address      (ram_address[3]),
    .ram_write_data   (ram_write_data[3]),
    .ram_read_data    (ram_read_data[3])
  );

  // CLOCK GATES
  fme_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk[0])
  );

  fme_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk[1])
  );

  fme_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk[2])
  );

  fme_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk[3])
  );

  // SRAMS
  fme_sram_256x64 u_eye0 (
    .clk          (gated_clk[0]),
    .chip_enable  (ram_chip_enable[0]),
    .write_enable (ram_write_enable[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0])
  );

  fme_sram_256x64 u_eye1 (
    .clk          (gated_clk[1]),
    .chip_enable  (ram_chip_enable[1]),
    .write_enable (ram_write_enable[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1])
  );

  fme_sram_256x64 u_eye2 (
    .clk          (gated_clk[2]),
    .chip_enable  (ram_chip_enable[2]),
    .write_enable (ram_write_enable[2]),
    .address      (ram_address[2]),
    .write_data   (ram_write_data[2]),
    .read_data    (ram_read_data[2])
  );

  fme_sram_256x64 u_eye3 (
    .clk          (gated_clk[3]),
    .chip_enable  (ram_chip_enable[3]),
    .write_enable (ram_write_enable[3]),
    .address      (ram_address[3]),
    .write_data   (ram_write_data[3]),
    .read_data    (ram_read_data[3])
  );

endmodule
