# a top register straight on the core_clk pin, 500 ps ahead of the lanes' core registers
/^endmodule/i\
 DFFHQNx1_ASAP7_75t_R \\u_cfg.early_q$_DFF_P_  (.CLK(core_clk), .D(early_next), .QN(early_back));\
 INVx1_ASAP7_75t_R toggle_early (.A(early_back), .Y(early_next));
