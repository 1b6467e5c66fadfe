# clocks and lane interfaces of the small lane, pe 4.6 ps inside its setup target
create_clock -name lane_clk -period 941 [get_ports lane_clk]
create_clock -name core_clk -period 941 [get_ports core_clk]
set_input_delay 380 -clock lane_clk [get_ports sample*]
set_output_delay 877 -clock lane_clk [get_ports pe*]
