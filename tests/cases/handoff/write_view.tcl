# Timing view of the small block at one corner, as the flow writes a level's

source $::env(FLOW_DIR)/kit.tcl
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
foreach lib $cell_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design tiny
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name tiny_$corner -cell_name tiny $::env(VIEW_LIB)
