# rxdsp functional interfaces, after the clocks and the clock arrival helper

# lane interfaces: samples in, phase error and trims out, on each lane clock
# The AFE launches the samples and takes pe back on laneN_clk as it is at the block pin,
# so these budgets count from the pin edge and every partition's tree insertion lies
# inside the block's share. The trims have no budget of their own. They go to the same
# AFE on the same clock as pe, so they take its 420 ps.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports lane${lane}_sample*]
  set lane_outputs [get_ports [list lane${lane}_pe* lane${lane}_trim_*]]
  set_input_delay -clock lane${lane}_clk -max 380 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 0 $lane_inputs
  set_output_delay -clock lane${lane}_clk -max 420 $lane_outputs
  set_output_delay -clock lane${lane}_clk -min 0 $lane_outputs
}

# lane clock duty cycle
# The samples are captured on the falling edge of each lane clock, and the AFE holds the
# clock's duty cycle to 50% within 5% of the period, so that edge may come 47 ps early
# or late. Every half-cycle transfer carries the 47 ps on top of the uncertainty.
foreach lane {0 1 2 3} {
  set lane_clock [get_clocks lane${lane}_clk]
  set_clock_uncertainty -setup 75 -rise_from $lane_clock -fall_to $lane_clock
  set_clock_uncertainty -setup 75 -fall_from $lane_clock -rise_to $lane_clock
  set_clock_uncertainty -hold 55 -rise_from $lane_clock -fall_to $lane_clock
  set_clock_uncertainty -hold 55 -fall_from $lane_clock -rise_to $lane_clock
}

# core_clk interface: decisions out, configuration streams both ways
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 470 [get_ports dec_*]
set_output_delay {*}$core_outside -min 0 [get_ports dec_*]
set_input_delay {*}$core_outside -max 520 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_output_delay {*}$core_outside -max 520 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
