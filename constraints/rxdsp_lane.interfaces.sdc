# rxdsp_lane functional interfaces, after the clocks and the clock arrival helper

# lane_clk interface: samples in, phase error and trims out
set lane_outside [at_mean_arrival lane_clk]
set lane_inputs [get_ports {sample* sample_odd}]
set lane_outputs [get_ports {pe* trim_valid trim_index* trim_value*}]
set_input_delay {*}$lane_outside -max 380 $lane_inputs
set_input_delay {*}$lane_outside -min 0 $lane_inputs
set_output_delay {*}$lane_outside -max 420 $lane_outputs
set_output_delay {*}$lane_outside -min 0 $lane_outputs

# core_clk interface: buffer read side, coefficient updates, status
# A path between a partition pin and the top's logic has 913 ps after
# uncertainty. 100 ps of it covers core_clk skew between the two levels'
# mean arrivals, the partition takes 300 ps (flops or a short compare at its
# north edge) and the top 513 ps (wire across the SRAM strip to the LMS
# engine), so 613 ps lie outside the partition each way.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {coef_data* coef_valid recenter}]
set core_outputs [get_ports {dec_data* dec_valid err_data* err_valid coef_ready status_*}]
set_input_delay {*}$core_outside -max 613 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 613 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
