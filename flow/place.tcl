# Placement: global placement, scan stitching, placement again, repair and detailed placement

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).cfg.tcl
set_thread_count $threads

read_views $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_db $::env(BUILD_DIR)/3_scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chains' order
global_placement -timing_driven -routability_driven -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

# placement with the chains
global_placement -timing_driven -routability_driven -density $place_density -incremental

# a buffer at every port that switches
buffer_ports -inputs -outputs

# Inputs that only reach the clock roots' scan side are no clock in this mode, and
# buffer_ports passes them by.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} { continue }
  if {[$bterm getName] in $clock_ports} { continue }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {$direct} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name [$bterm getName]_port -net_name [$bterm getName]_buffered
    puts "input [$bterm getName] buffered"
  }
}
estimate_parasitics -placement

# scan enable trees
# The resizer's fanout repair left a small buffer on a few dozen scan enables, which its
# estimate passed and sign-off's extraction did not. Each scan enable net is built as a tree
# here instead: its loads are split in halves across the longer side until a group is small
# enough, a buffer drives each group from its middle, and the buffers are grouped the same way.
proc load_groups {loads} {
  if {[llength $loads] <= $::scan_enable_fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index [lsort -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  concat [load_groups [lrange $sorted 0 $half-1]] [load_groups [lrange $sorted $half end]]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] -> x y
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $loads
}
if {[info exists scan_enable_ports]} {
  foreach port $scan_enable_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    # Timing-driven placement has already buffered the net with pairs of inverters. They
    # go first, and every load comes back onto the net; a load behind an odd number of
    # inverters would need one of its own.
    set removed 0
    set sinks {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item current parity
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          set output_net [[$inst findITerm Y] getNet]
          lappend pending [list $output_net [expr {$parity ^ [string match INV* $master]}]]
          $iterm disconnect
          odb::dbInst_destroy $inst
          incr removed
        } elseif {$current ne $net} {
          if {$parity} { error "$port: [$inst getName] takes the scan enable inverted" }
          lappend sinks $iterm
        }
      }
      if {$current ne $net} {
        foreach iterm $sinks { $iterm disconnect; $iterm connect $net }
        set sinks {}
        odb::dbNet_destroy $current
      }
    }
    set levels 0
    set loads [net_loads $net]
    puts "$port: $removed buffers taken out"
    puts "$port: [llength $loads] loads"
    while {[llength $loads] > $scan_enable_fanout} {
      foreach group [load_groups $loads] {
        set xs [lmap load $group { lindex $load 1 }]
        set ys [lmap load $group { lindex $load 2 }]
        set middle [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
        insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins [lmap load $group { lindex $load 0 }]] \
          -location $middle -buffer_name ${port}_tree -net_name ${port}_tree
      }
      set loads [net_loads $net]
      incr levels
      puts "$port: level $levels, [llength $loads] buffers"
    }
    # Later repair would size these down on its own estimate, as it did to the one that
    # sign-off then failed.
    set_dont_touch [get_cells -quiet ${port}_tree*]
  }
}

estimate_parasitics -placement
repair_design

# clock roots beside their pins
# The cell that a clock port drives (the scan clock mux) is the root of its tree. It is moved
# next to the port and held there, so that the tree grows from the pin and not from the
# middle of its sinks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm eq "NULL"} { continue }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, [$pin yMin]))}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        $inst setLocation $x $y
        lappend roots $inst
      }
    }
  }
}
detailed_placement
foreach inst $roots {
  $inst setPlacementStatus FIRM
  puts "clock root [$inst getName] at [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]"
}
improve_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def

# reports
estimate_parasitics -placement
set report $::env(BUILD_DIR)/4_place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report.max.rpt
report_checks -path_delay min -group_path_count 10 > $report.min.rpt
report_design_area > $report.area.rpt
report_wns > $report.summary.rpt
report_tns >> $report.summary.rpt
report_wns -min >> $report.summary.rpt
report_tns -min >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt

# congestion estimate, not saved
global_route -allow_congestion -congestion_report_file $report.congestion.rpt
