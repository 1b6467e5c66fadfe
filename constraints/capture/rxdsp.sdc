# rxdsp scan capture mode

# inputs are driven as by the chip's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# clocks
# The top's root mux feeds its own tree and every partition's scan_clk pin, and each
# partition's two root muxes take that pin, so one capture pulse clocks all nine trees
# together. The test program cannot pulse one domain alone: it gives single pulses at
# most 100 MHz, high for half the period, and every crossing between the trees is then
# an ordinary single-cycle path on scan_clk, timed here with its hold.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# Where the partitions are read as netlists (flat timing), each lane tree gets a name of
# its own behind its root mux, so that the lane's ports count from its own mean arrival
# as they do on laneN_clk. It is scan_clk itself, so the paths between the trees stay
# timed, with their common path credited. Read with the partitions' views, the lane
# trees lie inside the views and the ports count from scan_clk.
foreach lane {0 1 2 3} {
  set root [get_pins -quiet u_lane${lane}/u_lane_clock_mux.u_mux/Y]
  if {[llength $root]} {
    create_generated_clock -name scan_lane${lane}_clk -source [get_ports scan_clk] -divide_by 1 $root
  }
}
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

# capture mode: every clock root selects scan_clk
set_case_analysis 1 [get_ports scan_mode]
# scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# Each root mux selects scan_clk, so the functional clock pins reach no register in
# this mode, and the tester holds them low.
set_case_analysis 0 [get_ports {core_clk lane*_clk}]

# loads
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# ports
# The test program changes its inputs no earlier than 1 ns after a capture pulse's rising
# edge, as in the usual stuck-at cycle with inputs at the start and the pulse inside it.
# Inputs that changed with the edge itself would miss hold by up to 66 ps at the first
# stages of the reset synchronizers, which no stage of the flow repairs (capture-1).
set tester_hold 1000
# The tester applies every input on the timing of scan_in and strobes every output on
# that of scan_out, so each takes the scan ports' shift budgets, counted from the tree
# that the port serves.
foreach lane {0 1 2 3} {
  set lane_outside $scan_outside
  if {[llength [get_clocks -quiet scan_lane${lane}_clk]]} {
    set lane_outside [at_mean_arrival scan_lane${lane}_clk]
  }
  set lane_inputs [get_ports [list lane${lane}_sample* lane${lane}_rst_n]]
  set lane_outputs [get_ports [list lane${lane}_pe* lane${lane}_trim_*]]
  set_input_delay {*}$lane_outside -max 3000 $lane_inputs
  set_input_delay {*}$lane_outside -min $tester_hold $lane_inputs
  set_output_delay {*}$lane_outside -max 3000 $lane_outputs
  set_output_delay {*}$lane_outside -min 0 $lane_outputs
}

set core_inputs [get_ports {core_rst_n cfg_in_data* cfg_in_valid cfg_out_ready scan_in*}]
set core_outputs [get_ports {dec_* cfg_in_ready cfg_out_data* cfg_out_valid scan_out*}]
set_input_delay {*}$scan_outside -max 3000 $core_inputs
set_input_delay {*}$scan_outside -min $tester_hold $core_inputs
set_output_delay {*}$scan_outside -max 3000 $core_outputs
set_output_delay {*}$scan_outside -min 0 $core_outputs
