# Routing: global route, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).cfg.tcl
set_thread_count $threads

read_corners $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_db $::env(BUILD_DIR)/5_1_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
functional_case
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_touch [get_cells *clock_mux.u_mux]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $::env(BUILD_DIR)/5_2_route

# global route
# Without -allow_congestion an overflow stops the run here; the report then shows where.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
pin_arrival_budgets
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
read_shift_mode $::env(SHIFT_SDC_FILE)
estimate_parasitics -global_routing
hold_free_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion.rpt

# antennas
# The kit has no diode cell, so the router's own bridges cure what this finds.
puts "antenna violations after global route: [check_antennas -report_file $report.antenna.rpt]"

# detailed route
detailed_route -output_drc $report.drc.rpt -verbose 1
puts "router violations: [drc_count $report.drc.rpt]"

write_db $::env(BUILD_DIR)/5_2_route.odb
write_def $::env(BUILD_DIR)/5_2_route.def

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_2_route.spef
read_spef $::env(BUILD_DIR)/5_2_route.spef
report_stage $report
