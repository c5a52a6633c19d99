// Summary chain hop with a local record queue and spaced insertion.
module fme_chain (
  input  logic        clk,
  input  logic        reset,
  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_data,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        chain_out_valid,
  output logic [63:0] chain_out_data,
  output logic        drop_event
);

  // One local record in any 34 cycles, 272 beats shared by eight instances.
  localparam logic [5:0] INSERT_GAP = 6'd33;

  // LOCAL QUEUE
  // A record that arrives while four are waiting is dropped, even if one
  // leaves in the same cycle, so the port inputs never reach the write side.
  logic [63:0] queue [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        queue_empty;
  logic        queue_full;
  logic        push;

  assign queue_empty = write_pointer == read_pointer;
  assign queue_full = (write_pointer[1:0] == read_pointer[1:0]) & (write_pointer[2] != read_pointer[2]);
  assign push = record_valid & ~queue_full;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer[1:0]] <= record_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      drop_event <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      drop_event <= record_valid & queue_full;
    end
  end

  // INSERTION SPACING
  logic [5:0]  gap_count;
  logic        local_ready;
  logic        insert;
  logic [63:0] local_data;

  assign local_ready = ~queue_empty & (gap_count == 6'd0);
  assign insert = local_ready & ~chain_in_valid;
  assign local_data = queue[read_pointer[1:0]] & {64{local_ready}};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      gap_count <= 6'd0;
    end else if (insert) begin
      read_pointer <= read_pointer + 3'd1;
      gap_count <= INSERT_GAP;
    end else if (gap_count != 6'd0) begin
      gap_count <= gap_count - 6'd1;
    end
  end

  // CHAIN REGISTER
  // The upstream record always wins, so chain_in_* pass one multiplexer.
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_out_valid <= 1'b0;
      chain_out_data <= 64'd0;
    end else if (chain_in_valid) begin
      chain_out_valid <= 1'b1;
      chain_out_data <= chain_in_data;
    end else begin
      chain_out_valid <= local_ready;
      chain_out_data <= local_data;
    end
  end

endmodule
