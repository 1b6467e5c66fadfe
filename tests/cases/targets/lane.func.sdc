# clocks and lane interfaces of the small lane
create_clock -name lane_clk -period 941 [get_ports lane_clk]
create_clock -name core_clk -period 941 [get_ports core_clk]
set_input_delay 380 -clock lane_clk [get_ports sample*]
set_output_delay 0 -clock lane_clk [get_ports pe*]
