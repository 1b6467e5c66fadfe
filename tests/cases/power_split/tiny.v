module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 wire clk_leaf;
 wire d_n;
 wire q_n;
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R \u_core.data_q[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d_n),
    .QN(q_n));
 INVx1_ASAP7_75t_R _1_ (.A(d),
    .Y(d_n));
 INVx1_ASAP7_75t_R _2_ (.A(q_n),
    .Y(q));
endmodule
