module amorgos_fme (clk, rst_n, pclk, presetn, rec_cw_start, rec_decision, rec_phase, rec_voltage,
  out_valid, out_cw_start, out_cw_end, out_decision, out_sym_corrected, out_uncorrectable,
  out_frame_error, chain_in_valid, chain_in_data, chain_out_valid, chain_out_data, apb_sel,
  apb_enable, apb_write, apb_addr, apb_wdata, apb_rdata, apb_ready, apb_slverr, scan_en, scan_in,
  scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input rec_cw_start;
  input [19:0] rec_decision;
  input [59:0] rec_phase;
  input [59:0] rec_voltage;
  output out_valid;
  output out_cw_start;
  output out_cw_end;
  output [19:0] out_decision;
  output [1:0] out_sym_corrected;
  output out_uncorrectable;
  output out_frame_error;
  input chain_in_valid;
  input [63:0] chain_in_data;
  output chain_out_valid;
  output [63:0] chain_out_data;
  input apb_sel;
  input apb_enable;
  input apb_write;
  input [13:0] apb_addr;
  input [31:0] apb_wdata;
  output [31:0] apb_rdata;
  output apb_ready;
  output apb_slverr;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire valid_n;
  wire ready_n;
  wire ready_next;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));

  // out_valid toggles from an unknown start and has no reset
  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk), .D(valid_n), .QN(valid_n));
  INVx1_ASAP7_75t_R u_valid_out (.A(valid_n), .Y(out_valid));

  // apb_ready answers every access cycle
  AND3x1_ASAP7_75t_R u_ready_next (.A(apb_sel), .B(apb_enable), .C(ready_n), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_R u_ready (.CLK(pclk), .D(ready_next), .QN(ready_n));
  INVx1_ASAP7_75t_R u_ready_out (.A(ready_n), .Y(apb_ready));

  assign out_cw_start = low;
  assign out_cw_end = low;
  assign out_decision = 20'd0;
  assign out_sym_corrected = 2'd0;
  assign out_uncorrectable = low;
  assign out_frame_error = low;
  assign chain_out_valid = low;
  assign chain_out_data = 64'd0;
  assign apb_rdata = 32'h464d4531;
  assign apb_slverr = low;
  assign scan_out = 8'd0;
endmodule
