// A lane whose core_clk flop lies 12 buffers below the partition pin, over the 200 ps
// target for the lane's core tree; pe is the lane_clk flop that captures the sample.
module rxdsp_lane (lane_clk, core_clk, sample, pe);
 input lane_clk;
 input core_clk;
 input [0:0] sample;
 output [0:0] pe;
 wire core_tree1;
 wire core_tree2;
 wire core_tree3;
 wire core_tree4;
 wire core_tree5;
 wire core_tree6;
 wire core_tree7;
 wire core_tree8;
 wire core_tree9;
 wire core_tree10;
 wire core_tree11;
 wire core_tree12;
 wire core_next;
 wire core_back;
 BUFx2_ASAP7_75t_R core_tree_0 (.A(core_clk), .Y(core_tree1));
 BUFx2_ASAP7_75t_R core_tree_1 (.A(core_tree1), .Y(core_tree2));
 BUFx2_ASAP7_75t_R core_tree_2 (.A(core_tree2), .Y(core_tree3));
 BUFx2_ASAP7_75t_R core_tree_3 (.A(core_tree3), .Y(core_tree4));
 BUFx2_ASAP7_75t_R core_tree_4 (.A(core_tree4), .Y(core_tree5));
 BUFx2_ASAP7_75t_R core_tree_5 (.A(core_tree5), .Y(core_tree6));
 BUFx2_ASAP7_75t_R core_tree_6 (.A(core_tree6), .Y(core_tree7));
 BUFx2_ASAP7_75t_R core_tree_7 (.A(core_tree7), .Y(core_tree8));
 BUFx2_ASAP7_75t_R core_tree_8 (.A(core_tree8), .Y(core_tree9));
 BUFx2_ASAP7_75t_R core_tree_9 (.A(core_tree9), .Y(core_tree10));
 BUFx2_ASAP7_75t_R core_tree_10 (.A(core_tree10), .Y(core_tree11));
 BUFx2_ASAP7_75t_R core_tree_11 (.A(core_tree11), .Y(core_tree12));
 DFFHQNx1_ASAP7_75t_R \u_coef_fifo.core_q$_DFF_P_  (.CLK(core_tree12), .D(core_next), .QN(core_back));
 INVx1_ASAP7_75t_R toggle_core (.A(core_back), .Y(core_next));
 DFFHQNx1_ASAP7_75t_R \u_core.pe_q[0]$_DFF_P_  (.CLK(lane_clk), .D(sample[0]), .QN(pe[0]));
endmodule
