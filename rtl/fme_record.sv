// Record buffer that delays every beat by exactly 311 cycles through single-port SRAM.
module fme_record
  import fme_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [139:0] beat_data,
  input  logic [3:0]   beat_flags,
  output logic [139:0] delayed_data,
  output logic [3:0]   delayed_flags,
  output logic         delayed_primed
);

  // A pair is written two edges after its first beat is on beat_data and read
  // back READ_LAG edges later. Two more edges take it through the read
  // registers onto delayed_data, so READ_LAG must be odd.
  localparam int READ_LAG = RecordDelay - 4;
  localparam int PAIRS_IN_FLIGHT = (READ_LAG - 1) / 2;
  localparam logic [7:0] READ_OFFSET = 8'(256 - PAIRS_IN_FLIGHT);
  localparam int PRIME_CYCLES = RecordDelay + 1;

  // PAIR PHASE
  // The first cycle after reset reads, and writes and reads alternate from there.
  logic       write_cycle;
  logic [7:0] write_address;
  logic [7:0] sram_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_cycle <= 1'b0;
      write_address <= 8'd0;
      sram_address <= 8'd0;
    end else if (write_cycle) begin
      write_cycle <= 1'b0;
      write_address <= write_address + 8'd1;
      sram_address <= write_address + READ_OFFSET;
    end else begin
      write_cycle <= 1'b1;
      sram_address <= write_address;
    end
  end

  // WRITE SIDE
  // The first beat of a pair waits one cycle in first_beat, and the second
  // comes straight from the framer's look-ahead register.
  logic [143:0] first_beat;
  logic [143:0] second_beat;

  assign second_beat = {beat_flags, beat_data};

  always_ff @(posedge clk) begin
    first_beat <= second_beat;
  end

  // MEMORIES
  logic [127:0] read_data_a;
  logic [127:0] read_data_b;
  logic [31:0]  read_data_c;

  fme_sram_256x128 u_record_a (
    .clk          (clk),
    .chip_enable  (1'b1),
    .write_enable (write_cycle),
    .address      (sram_address),
    .write_data   (first_beat[127:0]),
    .read_data    (read_data_a)
  );

  fme_sram_256x128 u_record_b (
    .clk          (clk),
    .chip_enable  (1'b1),
    .write_enable (write_cycle),
    .address      (sram_address),
    .write_data   (second_beat[127:0]),
    .read_data    (read_data_b)
  );

  fme_sram_256x32 u_record_c (
    .clk          (clk),
    .chip_enable  (1'b1),
    .write_enable (write_cycle),
    .address      (sram_address),
    .write_data   ({second_beat[143:128], first_beat[143:128]}),
    .read_data    (read_data_c)
  );

  // READ SIDE
  // The SRAM output is fresh only in the write cycle that follows a read.
  // The first beat leaves on the next edge and the second one edge later.
  logic [143:0] read_first;
  logic [143:0] read_second;
  logic [143:0] delayed_beat;

  always_ff @(posedge clk) begin
    read_first <= {read_data_c[15:0], read_data_a};
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      read_second <= {read_data_c[31:16], read_data_b};
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      delayed_beat <= read_second;
    end else begin
      delayed_beat <= read_first;
    end
  end

  assign delayed_data = delayed_beat[139:0];
  assign delayed_flags = delayed_beat[143:140];

  // PRIMED
  // The first primed beat is the first one that the input register sampled
  // after the reset, which is on beat_data from the second edge after it.
  // Everything older, stale words included, leaves as zero.
  logic [8:0] prime_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      prime_count <= 9'd0;
      delayed_primed <= 1'b0;
    end else if (~delayed_primed) begin
      prime_count <= prime_count + 9'd1;
      delayed_primed <= prime_count == 9'(PRIME_CYCLES);
    end
  end

endmodule
