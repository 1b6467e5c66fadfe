# rxdsp scan shift mode, without port drivers (timing views)

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have typical views only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */tpram_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */tpram_64x64}]

# shift mode: every clock root selects scan_clk
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Each root mux selects scan_clk, so the functional clock pins reach no register in
# this mode, and the tester holds them low.
set_case_analysis 0 [get_ports {core_clk lane*_clk}]

# loads
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan_clk interface: chain inputs and outputs
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional pins, held steady by the tester while the chains shift
# They are static in this mode, so they are bounded like asynchronous pins, with a delay of
# 0 on scan_clk as a start. Their hold against scan_clk would only pad them with buffers
# that the functional mode then pays for.
set held_inputs [get_ports {lane*_sample* lane*_rst_n core_rst_n cfg_in_data* cfg_in_valid cfg_out_ready}]
set held_outputs [get_ports {lane*_pe* lane*_trim_* dec_* cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay 0 -clock scan_clk $held_inputs
set_max_delay 700 -ignore_clock_latency -from $held_inputs
# hold does not apply to a static pin
set_false_path -hold -from $held_inputs
set_output_delay 0 -clock scan_clk $held_outputs
set_max_delay 700 -ignore_clock_latency -to $held_outputs
# hold does not apply to a static pin
set_false_path -hold -to $held_outputs
