module slvt_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u_buf2 (.A(n5), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  TAPCELL_ASAP7_75t_R u_tap2 ();
endmodule
