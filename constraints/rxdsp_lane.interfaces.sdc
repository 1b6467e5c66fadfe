# rxdsp_lane functional interfaces, after the clocks and the clock arrival helper

# lane_clk interface: samples in, phase error and trims out
# These budgets count from lane_clk at the partition pin, as the top's count from the
# block pin, so the tree's insertion lies inside them. Each longest delay is the top's
# with its own port buffer and wire between the two pins added (doc/plan.rst, Port
# budgets), rounded up with room for the top's repair. The shortest stay at 0, since the
# top's port buffers always take longer than its wire from the clock pin.
set lane_inputs [get_ports {sample* sample_odd}]
set lane_outputs [get_ports {pe* trim_valid trim_index* trim_value*}]
set_input_delay -clock lane_clk -max 420 $lane_inputs
set_input_delay -clock lane_clk -min 0 $lane_inputs
set_output_delay -clock lane_clk -max 470 $lane_outputs
set_output_delay -clock lane_clk -min 0 $lane_outputs

# lane clock duty cycle
# The samples are captured on the falling edge of lane_clk, and the AFE holds the clock's
# duty cycle to 50% within 5% of the period, so that edge may come 47 ps early or late.
# Every half-cycle transfer carries the 47 ps on top of the uncertainty.
set lane_clock [get_clocks lane_clk]
set_clock_uncertainty -setup 75 -rise_from $lane_clock -fall_to $lane_clock
set_clock_uncertainty -setup 75 -fall_from $lane_clock -rise_to $lane_clock
set_clock_uncertainty -hold 55 -rise_from $lane_clock -fall_to $lane_clock
set_clock_uncertainty -hold 55 -fall_from $lane_clock -rise_to $lane_clock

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
