# Abstract and one timing view per corner and mode of a level: the lane's for the top and
# both for integration, from the routed level, or from an earlier stage (VIEW_STAGE) for a
# top that starts before it

source $::env(FLOW_DIR)/kit.tcl
set_thread_count $threads

# One corner and mode a session, so that no view takes another corner's clock-to-output.
# The SDC has no driving cell on the clock ports, which would count into every arc of the view.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
# A partition inside the level is read at the session's corner, the SRAMs in their one view.
read_views $::env(MACRO_LEFS) [lmap lib $::env(MACRO_LIBS) { regsub {\.SS\.lib$} $lib ".$corner.lib" }]
read_db $::env(BUILD_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ni {4_place}}]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[file exists $::env(BUILD_DIR)/$stage.spef]} {
  read_spef $::env(BUILD_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$::env(BUILD_DIR)/views"}]
file mkdir $views
set mode $::env(MODE)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN).$corner.$mode.lib

# The top routes over the partition on M7 alone, so every layer that the partition uses is blocked whole.
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# The partition's own mean arrival and register count in each mode, against which the top
# balances its own registers for shift mode.
if {$::clock_tree_built} {
  set arrivals [open $views/$::env(DESIGN).$corner.$mode.arrival w]
  foreach clock [all_clocks] {
    set count [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
    puts $arrivals [format "%s %.2f %d" [get_name $clock] [mean_clock_arrival [get_name $clock]] $count]
  }
  close $arrivals
}
