// Unit bench of the replace-on-write SRAM models through their wrappers.
`timescale 1ns / 1ps

module tb_models;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_wide;
  logic [63:0]  read_eye;
  logic [31:0]  read_narrow;

  fme_sram_256x128 u_wide (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_wide)
  );

  fme_sram_256x64 u_eye (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (read_eye)
  );

  fme_sram_256x32 u_narrow (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[31:0]),
    .read_data    (read_narrow)
  );

  int errors = 0;

  // ACCESS
  task automatic access(input logic enable, input logic write, input logic [7:0] where,
                        input logic [127:0] data);
    @(negedge clk);
    chip_enable = enable;
    write_enable = write;
    address = where;
    write_data = data;
    @(posedge clk);
    #0.1;
    chip_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] where, input logic [127:0] value, input string what);
    access(1'b1, 1'b0, where, '0);
    if (read_wide !== value || read_eye !== value[63:0] || read_narrow !== value[31:0]) begin
      $display("FAIL %s: word %0d reads %h / %h / %h, expected %h", what, where, read_wide,
               read_eye, read_narrow, value);
      errors++;
    end
  endtask

  localparam logic [127:0] PATTERN_A = 128'hF0F0_1234_5678_9ABC_DEF0_1357_9BDF_FFFF;
  localparam logic [127:0] PATTERN_B = 128'h0F0F_0000_8000_0001_2468_ACE0_0000_0F0F;

  initial begin
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = '0;
    write_data = '0;
    repeat (2) @(posedge clk);

    // write replaces the word
    access(1'b1, 1'b1, 8'd7, PATTERN_A);
    expect_read(8'd7, PATTERN_A, "first write");
    access(1'b1, 1'b1, 8'd7, PATTERN_B);
    expect_read(8'd7, PATTERN_B, "second write replaces");
    access(1'b1, 1'b1, 8'd7, '0);
    expect_read(8'd7, '0, "zero over a non-zero word");

    // read during write returns the old word
    access(1'b1, 1'b1, 8'd200, PATTERN_A);
    access(1'b1, 1'b1, 8'd200, PATTERN_B);
    if (read_wide !== PATTERN_A || read_narrow !== PATTERN_A[31:0]) begin
      $display("FAIL read during write: %h", read_wide);
      errors++;
    end
    expect_read(8'd200, PATTERN_B, "after read during write");

    // neighbours untouched
    access(1'b1, 1'b1, 8'd8, PATTERN_B);
    expect_read(8'd7, '0, "neighbour below");
    expect_read(8'd8, PATTERN_B, "neighbour written");

    // a disabled write leaves the word, and the read data goes unknown
    access(1'b0, 1'b1, 8'd8, PATTERN_A);
    if ($test$plusargs("four_state") && (read_wide !== {128{1'bx}} || read_narrow !== {32{1'bx}})) begin
      $display("FAIL read data known while disabled: %h", read_wide);
      errors++;
    end
    expect_read(8'd8, PATTERN_B, "disabled write");

    // every word holds its own value
    for (int i = 0; i < 256; i++) begin
      access(1'b1, 1'b1, 8'(i), {4{32'(i * 32'h9E37_79B9)}});
    end
    for (int i = 0; i < 256; i++) begin
      expect_read(8'(i), {4{32'(i * 32'h9E37_79B9)}}, "full array");
    end

    if (errors == 0) begin
      $display("BENCH PASS tb_models");
    end else begin
      $display("BENCH FAIL tb_models: %0d errors", errors);
    end
    $finish;
  end

endmodule
