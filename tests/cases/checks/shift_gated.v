module shift_gated (clk, scan_en, enable, scan_in, d, scan_out);
  input clk;
  input scan_en;
  input enable;
  input scan_in;
  input d;
  output scan_out;
  wire gated_clk;
  wire [4:0] stage;

  // The first flop takes SI straight from the port, the middle two sit
  // behind a clock gate whose test enable is scan_en, and the last is clocked
  // by a data input, so it has no clock in any mode.
  ICGx4_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(stage[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(gated_clk), .D(stage[0]), .SE(scan_en), .SI(stage[0]), .QN(stage[1]));
  SDFHx1_ASAP7_75t_R u_flop2 (.CLK(gated_clk), .D(stage[1]), .SE(scan_en), .SI(stage[1]), .QN(stage[2]));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(stage[2]), .SE(scan_en), .SI(stage[2]), .QN(stage[3]));
  SDFHx1_ASAP7_75t_R u_flop4 (.CLK(enable), .D(stage[3]), .SE(scan_en), .SI(stage[3]), .QN(stage[4]));
  BUFx2_ASAP7_75t_R u_out (.A(stage[4]), .Y(scan_out));
endmodule
