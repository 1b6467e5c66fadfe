# ECO on the routed database: repair what still fails, then route the touched nets again

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).cfg.tcl
set_thread_count $threads

read_corners $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_db $::env(BUILD_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
functional_case
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_touch [get_cells *clock_mux.u_mux]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report $::env(BUILD_DIR)/5_3_eco

# parasitics
# Sign-off's own extraction is used where an earlier sign-off run left one, since its slack
# is the one to meet; otherwise the routed database is extracted here. The kit has one set
# of RC rules, so the slow corner's serves both.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_PARASITICS)] && [file exists $::env(ECO_PARASITICS)/SS.spef]} {
  set spef $::env(ECO_PARASITICS)/SS.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $report.spef
  write_spef $spef
}
puts "parasitics from $spef"
read_spef $spef
pin_arrival_budgets

# pins and places of every net, to find what the repair touches
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]
global_route -start_incremental

# Setup is repaired in the functional mode alone; hold in both modes.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "before the ECO: setup %.1f ps" $setup_slack]
set repaired 0
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $setup_margin
  set repaired 1
}
# Setup repair strings rebuffers after the last slew repair, and sign-off's extraction
# reads their slews up to a fifth higher: they are brought inside the margin again.
set cells [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {[llength [$block getInsts]] != $cells} {
  set repaired 1
}
read_shift_mode $::env(SHIFT_SDC_FILE)
read_spef $spef
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the ECO: hold %.1f ps" $hold_slack]
# Extraction after detailed routing takes a few ps of hold away from what global routing
# showed, so the ECO repairs up to the margin again.
if {$hold_slack < $hold_margin} {
  hold_free_nets
  repair_timing -hold -hold_margin $hold_margin
  set repaired 1
}
detailed_placement
check_placement -verbose

# The router keeps wires whose pins stay put: those of every touched net go.
set touched 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
# Nets that detailed routing left with violations are routed again.
foreach name [drc_nets $::env(BUILD_DIR)/5_2_route.drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "the router's report names $name, which is no net of the block" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO touched $touched nets"
global_route -end_incremental -congestion_report_file $report.congestion.rpt
# A repair that tried buffers and took them back can leave a net's wire cut although its
# pins are the same as before, so the router runs after every repair.
if {$touched || $repaired} {
  detailed_route -output_drc $report.drc.rpt -verbose 1
  puts "router violations: [drc_count $report.drc.rpt]"
}
# Nets still in violation lose their wires, with the nets whose pins lie within 2 um of a
# violation, and are routed again with another seed, so that those give way at a crowded
# pin edge.
set round 0
while {[drc_count $report.drc.rpt] && $round < 3} {
  incr round
  set names [drc_nets $report.drc.rpt]
  set reach [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set nearby {}
  foreach box [drc_boxes $report.drc.rpt] {
    lassign $box xlo ylo xhi yhi
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { continue }
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found && $x > $xlo - $reach && $x < $xhi + $reach && $y > $ylo - $reach && $y < $yhi + $reach} {
          lappend nearby [$net getName]
          break
        }
      }
    }
  }
  foreach name [lsort -unique [concat $names $nearby]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "the router's report names $name, which is no net of the block" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routing [llength $names] nets in violation again, with [llength [lsort -unique $nearby]] nets near them"
  detailed_route -output_drc $report.drc.rpt -verbose 1 -or_seed $round
  puts "router violations after round $round: [drc_count $report.drc.rpt]"
}

write_db $::env(BUILD_DIR)/5_3_eco.odb
write_def $::env(BUILD_DIR)/5_3_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report.spef
read_spef $report.spef
report_stage $report
