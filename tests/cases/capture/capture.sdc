# scan capture of the bad input, with the clocking of the lane's capture constraints

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# the lane tree behind its root mux, as the lane's capture constraints name it
create_generated_clock -name scan_lane_clk -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_lane_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# both clock roots select scan_clk
set_case_analysis 1 [get_ports scan_mode]
# scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# the functional clocks are held low
set_case_analysis 0 [get_ports {lane_clk core_clk}]
