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
  wire gated_clk;
  wire chain0_first;
  wire chain0_last;
  wire chain1_first;
  wire chain1_last;
  wire chain2_first;
  wire chain2_last;
  wire chain3_first;
  wire chain3_last;
  wire chain4_first;
  wire chain4_last;
  wire chain5_first;
  wire chain5_last;
  wire chain6_first;
  wire chain6_last;
  wire chain7_first;
  wire chain7_last;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));

  // The gate's test enable is tied low, so chain 3's second flop never
  // shifts while the functional enable is low.
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R chain0_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
  SDFHx1_ASAP7_75t_R chain0_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_first), .QN(chain0_last));
  BUFx2_ASAP7_75t_R chain0_out (.A(chain0_last), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
  SDFHx1_ASAP7_75t_R chain1_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_first), .QN(chain1_last));
  BUFx2_ASAP7_75t_R chain1_out (.A(chain1_last), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R chain2_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
  SDFHx1_ASAP7_75t_R chain2_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2_first), .QN(chain2_last));
  BUFx2_ASAP7_75t_R chain2_out (.A(chain2_last), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R chain3_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
  SDFHx1_ASAP7_75t_R chain3_b (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain3_first), .QN(chain3_last));
  BUFx2_ASAP7_75t_R chain3_out (.A(chain3_last), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_R chain4_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first));
  SDFHx1_ASAP7_75t_R chain4_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain4_first), .QN(chain4_last));
  BUFx2_ASAP7_75t_R chain4_out (.A(chain4_last), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_R chain5_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_first));
  SDFHx1_ASAP7_75t_R chain5_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain5_first), .QN(chain5_last));
  BUFx2_ASAP7_75t_R chain5_out (.A(chain5_last), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_R chain6_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_first));
  SDFHx1_ASAP7_75t_R chain6_b (.CLK(clk), .D(low), .SE(scan_en), .SI(chain6_first), .QN(chain6_last));
  BUFx2_ASAP7_75t_R chain6_out (.A(chain6_last), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_R chain7_a (.CLK(pclk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_first));
  SDFHx1_ASAP7_75t_R chain7_b (.CLK(pclk), .D(low), .SE(scan_en), .SI(chain7_first), .QN(chain7_last));
  BUFx2_ASAP7_75t_R chain7_out (.A(chain7_last), .Y(scan_out[7]));

  assign out_valid = low;
  assign out_cw_start = low;
  assign out_cw_end = low;
  assign out_decision = 20'd0;
  assign out_sym_corrected = 2'd0;
  assign out_uncorrectable = low;
  assign out_frame_error = low;
  assign chain_out_valid = low;
  assign chain_out_data = 64'd0;
  assign apb_rdata = 32'd0;
  assign apb_ready = low;
  assign apb_slverr = low;
endmodule
