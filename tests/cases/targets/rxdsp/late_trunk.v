// A top whose core_clk trunk is 6 buffers deep above four late-core lanes: the flat
// insertion lies between the 450 ps target and the 600 ps limit.
module rxdsp (core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, lane0_sample, lane1_sample, lane2_sample, lane3_sample, lane0_pe, lane1_pe, lane2_pe, lane3_pe);
 input core_clk;
 input lane0_clk;
 input lane1_clk;
 input lane2_clk;
 input lane3_clk;
 input [0:0] lane0_sample;
 input [0:0] lane1_sample;
 input [0:0] lane2_sample;
 input [0:0] lane3_sample;
 output [0:0] lane0_pe;
 output [0:0] lane1_pe;
 output [0:0] lane2_pe;
 output [0:0] lane3_pe;
 wire trunk1;
 wire trunk2;
 wire trunk3;
 wire trunk4;
 wire trunk5;
 wire trunk6;
 BUFx2_ASAP7_75t_R trunk_0 (.A(core_clk), .Y(trunk1));
 BUFx2_ASAP7_75t_R trunk_1 (.A(trunk1), .Y(trunk2));
 BUFx2_ASAP7_75t_R trunk_2 (.A(trunk2), .Y(trunk3));
 BUFx2_ASAP7_75t_R trunk_3 (.A(trunk3), .Y(trunk4));
 BUFx2_ASAP7_75t_R trunk_4 (.A(trunk4), .Y(trunk5));
 BUFx2_ASAP7_75t_R trunk_5 (.A(trunk5), .Y(trunk6));
 fakeram7_256x32 \u_lms.u_ram  (.clk(trunk6));
 rxdsp_lane u_lane0 (.lane_clk(lane0_clk), .core_clk(trunk6), .sample(lane0_sample), .pe(lane0_pe));
 rxdsp_lane u_lane1 (.lane_clk(lane1_clk), .core_clk(trunk6), .sample(lane1_sample), .pe(lane1_pe));
 rxdsp_lane u_lane2 (.lane_clk(lane2_clk), .core_clk(trunk6), .sample(lane2_sample), .pe(lane2_pe));
 rxdsp_lane u_lane3 (.lane_clk(lane3_clk), .core_clk(trunk6), .sample(lane3_sample), .pe(lane3_pe));
endmodule
