# tiny, without port drivers (timing views)

# clocks
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# loads
set_load 4 [all_outputs]

# interface
set_input_delay -max 380 -clock clk [get_ports {a b d}]
set_input_delay -min 0 -clock clk [get_ports {a b d}]
set_output_delay -max 420 -clock clk [get_ports {q y}]
set_output_delay -min 0 -clock clk [get_ports {q y}]
