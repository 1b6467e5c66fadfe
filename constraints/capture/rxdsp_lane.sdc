# rxdsp_lane scan capture mode

# inputs are driven as by the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# clocks
# Both root muxes take the one scan_clk pin, so every capture pulse clocks the lane and
# core trees together and the test program cannot pulse one domain alone. It gives
# single pulses at most 100 MHz, high for half the period, and every path between the
# two trees is then an ordinary single-cycle path on scan_clk, timed here with its hold.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The lane tree gets a name of its own behind its root mux, so that its ports count from
# its own mean arrival as they do on lane_clk. It is scan_clk itself, so the paths
# between the trees stay timed, with the common path of the two trees credited.
create_generated_clock -name scan_lane_clk -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_lane_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# capture mode: both clock roots select scan_clk
set_case_analysis 1 [get_ports scan_mode]
# scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# Each root mux selects scan_clk, so the functional clock pins reach no register in
# this mode, and the tester holds them low.
set_case_analysis 0 [get_ports {lane_clk core_clk}]

# loads
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ports
# The test program changes its inputs no earlier than 1 ns after a capture pulse's rising
# edge, as in the usual stuck-at cycle with inputs at the start and the pulse inside it.
# Inputs that changed with the edge itself would miss hold by up to 66 ps at the first
# stages of the reset synchronizers, which no stage of the flow repairs (capture-1).
set tester_hold 1000
# The tester applies every input on the timing of scan_in and strobes every output on
# that of scan_out, so each takes the scan ports' shift budgets, counted from the tree
# that the port serves. Inputs end 4 ns after the edge, ahead of the sample flops'
# falling edge at 5 ns.
set lane_outside [at_mean_arrival scan_lane_clk]
set lane_inputs [get_ports {sample* sample_odd lane_rst_n}]
set lane_outputs [get_ports {pe* trim_*}]
set_input_delay {*}$lane_outside -max 4000 $lane_inputs
set_input_delay {*}$lane_outside -min $tester_hold $lane_inputs
set_output_delay {*}$lane_outside -max 5000 $lane_outputs
set_output_delay {*}$lane_outside -min 0 $lane_outputs

set core_outside [at_mean_arrival scan_clk]
set core_inputs [get_ports {coef_data* coef_valid recenter core_rst_n scan_in*}]
set core_outputs [get_ports {dec_* err_* coef_ready status_* scan_out*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min $tester_hold $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
