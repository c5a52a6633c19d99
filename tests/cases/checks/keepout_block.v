// The small block of the keep-out cases: one buffer between two ports.
module amorgos_fme (input clk, input a, output y);
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(y));
endmodule
