module clock_skewed (clk, d, q);
  input clk;
  input d;
  output q;
  wire root;
  wire [15:0] late;
  wire [8:0] stage;

  // One branch drives eight flops, the other reaches a ninth through sixteen buffers.
  BUFx4_ASAP7_75t_R u_root (.A(clk), .Y(root));
  BUFx2_ASAP7_75t_R u_late0 (.A(clk), .Y(late[0]));
  BUFx2_ASAP7_75t_R u_late1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R u_late2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R u_late3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R u_late4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R u_late5 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R u_late6 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R u_late7 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R u_late8 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R u_late9 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_R u_late10 (.A(late[9]), .Y(late[10]));
  BUFx2_ASAP7_75t_R u_late11 (.A(late[10]), .Y(late[11]));
  BUFx2_ASAP7_75t_R u_late12 (.A(late[11]), .Y(late[12]));
  BUFx2_ASAP7_75t_R u_late13 (.A(late[12]), .Y(late[13]));
  BUFx2_ASAP7_75t_R u_late14 (.A(late[13]), .Y(late[14]));
  BUFx2_ASAP7_75t_R u_late15 (.A(late[14]), .Y(late[15]));

  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(root), .D(d), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(root), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(root), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(root), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(root), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(root), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(root), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(root), .D(stage[6]), .QN(stage[7]));
  DFFHQNx1_ASAP7_75t_R u_flop8 (.CLK(late[15]), .D(stage[7]), .QN(stage[8]));
  BUFx2_ASAP7_75t_R u_out (.A(stage[8]), .Y(q));
endmodule
