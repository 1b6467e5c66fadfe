create_clock -name clk -period 0.941 [get_ports {clk}]
