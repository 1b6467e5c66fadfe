# Finish: fill, final database, netlist and parasitics

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).cfg.tcl
set_thread_count $threads

read_corners $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_db $::env(BUILD_DIR)/5_3_eco.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
functional_case
read_shift_mode $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl

# fill
# Fillers only: decap cells placed after routing can come too close to its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

set final $::env(BUILD_DIR)/6_final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final.v

# final timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_stage $final
detailed_route -check_only -output_drc $final.drc.rpt
puts "router violations: [drc_count $final.drc.rpt]"
if {[drc_count $final.drc.rpt]} { error "the routed level has router violations, see $final.drc.rpt" }
