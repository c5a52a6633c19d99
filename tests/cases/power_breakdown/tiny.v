module tiny (a,
    clk,
    pclk,
    y,
    b,
    z);
 input a;
 input clk;
 input pclk;
 output y;
 input [1:0] b;
 output [1:0] z;

 wire clk_root;
 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire \u_a.gated_clk ;
 wire \clknet_leaf_0_u_a.gated_clk ;
 wire pclk_net;
 wire \u_a.enable ;
 wire \u_a.q ;
 wire \u_a.r ;
 wire \u_b.s ;
 wire \u_b.t ;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire [1:0] ram_q;
 wire one;

 BUFx16f_ASAP7_75t_L clk_port_buffer1 (.A(clk),
    .Y(clk_root));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk_root),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 ICGx4_ASAP7_75t_R \u_a.u_gate.u_icg  (.ENA(\u_a.enable ),
    .SE(n6),
    .CLK(clknet_0_clk),
    .GCLK(\u_a.gated_clk ));
 BUFx4_ASAP7_75t_R \clkbuf_leaf_0_u_a.gated_clk  (.A(\u_a.gated_clk ),
    .Y(\clknet_leaf_0_u_a.gated_clk ));
 INVx1_ASAP7_75t_R clkload0 (.A(clknet_leaf_0_clk));
 BUFx16f_ASAP7_75t_L pclk_port_buffer2 (.A(pclk),
    .Y(pclk_net));
 SDFHx1_ASAP7_75t_L \u_a.q_reg$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(n2),
    .SE(n6),
    .SI(\u_b.t ),
    .QN(\u_a.q ));
 SDFHx1_ASAP7_75t_L \u_a.r_reg$_DFF_P_  (.CLK(\clknet_leaf_0_u_a.gated_clk ),
    .D(ram_q[0]),
    .SE(n6),
    .SI(\u_a.q ),
    .QN(\u_a.r ));
 DFFHQNx1_ASAP7_75t_L \u_b.s_reg$_DFF_P_  (.CLK(pclk_net),
    .D(n4),
    .QN(\u_b.s ));
 DFFHQNx1_ASAP7_75t_L _200_ (.CLK(pclk_net),
    .D(\u_b.s ),
    .QN(n5));
 DFFHQNx1_ASAP7_75t_L \u_b.t_reg$_DFF_P_  (.CLK(pclk_net),
    .D(n5),
    .QN(\u_b.t ));
 fakeram_256x64 \u_ram.u_macro  (.clk(clknet_leaf_0_clk),
    .we_in(b[0]),
    .ce_in(one),
    .addr_in({1'b0,
    a}),
    .rd_out({ram_q[1],
    ram_q[0]}));
 NAND2x1_ASAP7_75t_R _100_ (.A(a),
    .B(b[0]),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1),
    .Y(n2));
 XOR2x2_ASAP7_75t_R _101_ (.A(b[1]),
    .B(\u_b.s ),
    .Y(\u_a.enable ));
 BUFx2_ASAP7_75t_R place1 (.A(\u_a.q ),
    .Y(y));
 INVx1_ASAP7_75t_R _102_ (.A(a),
    .Y(z[0]));
 AND2x2_ASAP7_75t_R \u_eco_u_b.fix  (.A(\u_a.r ),
    .B(ram_q[1]),
    .Y(n3));
 OR2x2_ASAP7_75t_R u_eco_status (.A(n3),
    .B(a),
    .Y(n4));
 BUFx2_ASAP7_75t_R output3 (.A(\u_b.t ),
    .Y(z[1]));
 BUFx2_ASAP7_75t_R input2 (.A(a),
    .Y(n6));
 TIEHIx1_ASAP7_75t_R \u_ram.u_macro_7  (.H(one));
endmodule
