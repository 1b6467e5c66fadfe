# Setup and hold of a level in scan capture at one corner, by the clock trees that launch and capture

source [file dirname [info script]]/load_design.tcl

# clock trees
# Every tree starts at a root mux, which passes scan_clk in this mode. A sink is whatever
# the tree reaches past its buffers, inverters and clock gates: registers and SRAMs.
proc tree_sinks {root} {
  set sinks {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_hierarchical]} continue
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend sinks [get_full_name $cell]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

if {$level eq $partition} {
  set roots [list lane u_lane_clock_mux.u_mux/Y core u_core_clock_mux.u_mux/Y]
} else {
  set roots [list top u_clock_mux.u_mux/Y]
  foreach lane $lanes {
    lappend roots lane $lane/u_lane_clock_mux.u_mux/Y core $lane/u_core_clock_mux.u_mux/Y
  }
}
set tree_of [dict create]
set tree_counts [dict create]
foreach {tree root} $roots {
  set sinks [tree_sinks [get_pins $root]]
  if {![llength $sinks]} { error "no sinks under the root $root" }
  foreach sink $sinks { dict set tree_of $sink $tree }
  dict incr tree_counts $tree [llength $sinks]
}

# The class of a path is the tree or port where it starts and the one where it ends. A
# clock gate's enable ends a path of its own class.
proc side_of {pin} {
  global tree_of
  if {[get_property $pin is_port]} { return port }
  set cell [get_cells -of_objects $pin]
  if {[dict exists $tree_of [get_full_name $cell]]} { return [dict get $tree_of [get_full_name $cell]] }
  if {[get_property $cell is_clock_gate]} { return gate }
  return other
}

set report [open $::env(REPORT) w]
puts $report "Timing of $level in scan capture at $corner, [expr {$level eq $partition ? {alone} : {flat across the partitions}}]"
puts $report ""
puts $report "Clock tree sinks"
dict for {tree count} $tree_counts {
  puts $report [format "  %-6s %7d" $tree $count]
}
puts $report ""
puts $report [format "%-6s %10s %12s %10s" check "worst ns" "total ns" failing]
set failing 0
foreach {check side} {setup max hold min} {
  set worst [expr {[worst_slack -$side] / 1000.0}]
  set total [expr {[total_negative_slack -$side] / 1000.0}]
  set count [sta::endpoint_violation_count $side]
  puts $report [format "%-6s %10.4f %12.4f %10d" $check $worst $total $count]
  incr failing $count
}

# Every endpoint's worst path, counted under its class. An endpoint reached from two
# classes counts under the worse one only.
set classes {}
set missed_paths {}
foreach {check side} {setup max hold min} {
  set worst_paths [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class "[side_of $start] -> [side_of $end]"
    set slack [get_property $path slack]
    dict incr counts($check) $class
    if {$slack < 0} {
      dict incr misses($check) $class
      lappend missed_paths [list $check $class $slack [get_full_name $start] [get_full_name $end]]
    }
    if {![dict exists $worst_paths $class] || $slack < [lindex [dict get $worst_paths $class] 0]} {
      dict set worst_paths $class [list $slack $start $end]
    }
    if {$class ni $classes} { lappend classes $class }
  }
  set class_worst($check) $worst_paths
}

puts $report ""
puts $report "Worst slack by class of path, launching tree or port to capturing one"
puts $report ""
puts $report [format "%-18s %-6s %10s %9s %8s  %s" class check "worst ns" endpoints failing "worst path"]
foreach class [lsort $classes] {
  foreach check {setup hold} {
    if {![dict exists $class_worst($check) $class]} continue
    lassign [dict get $class_worst($check) $class] slack start end
    set count [expr {[dict exists $counts($check) $class] ? [dict get $counts($check) $class] : 0}]
    set missed [expr {[info exists misses($check)] && [dict exists $misses($check) $class] ? [dict get $misses($check) $class] : 0}]
    puts $report [format "%-18s %-6s %10.4f %9d %8d  %s -> %s" $class $check [expr {$slack / 1000.0}] $count $missed \
      [get_full_name $start] [get_full_name $end]]
  }
}

if {[llength $missed_paths]} {
  puts $report ""
  puts $report "Failing endpoints"
  puts $report ""
  foreach miss [lsort -real -index 2 $missed_paths] {
    lassign $miss check class slack start end
    puts $report [format "%-6s %-18s %10.4f  %s -> %s" $check $class [expr {$slack / 1000.0}] $start $end]
  }
}

# unconstrained endpoints, the worst path of each class in full, and the worst paths
# An endpoint that the constraints leave out stops the check, which never passes on it.
puts $report ""
with_output_to_variable text { check_setup -unconstrained_endpoints }
if {[string trim $text] ne ""} {
  puts $report "Unconstrained endpoints"
  puts $report $text
  error "unconstrained endpoints, listed in $::env(REPORT)"
}
foreach {check side} {setup max hold min} {
  foreach class [lsort $classes] {
    if {![dict exists $class_worst($check) $class]} continue
    lassign [dict get $class_worst($check) $class] slack start end
    puts $report "Worst $check path, $class"
    with_output_to_variable text { report_checks -path_delay $side -from $start -to $end -format full_clock_expanded }
    puts $report $text
  }
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 10 -format end }
  puts $report $text
}
close $report
puts "capture_timing: $level $corner: $failing failing endpoints"
if {$failing} { exit 1 }
