# Gray pointer buses: the arrival of each bit at its first synchronizer flop, and its path

source [file dirname [info script]]/load_design.tcl

set spread_limit $::env(GRAY_SPREAD_PS)
set path_limit $::env(GRAY_PATH_PS)

# Every lane has six buses: the write and read pointers of the decision, error record
# and coefficient buffers, each from its register to the synchronizer on the far side.
set buffers {u_stream.u_decision 5 u_stream.u_record 5 u_coef_fifo 4}
set prefixes [expr {$level eq $partition ? [list ""] : [lmap lane $lanes { string cat $lane / }]}]

proc arrival {pin side {edges {rise fall}}} {
  set times {}
  foreach edge $edges {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
  }
  if {![llength $times]} { error "no arrival at [get_full_name $pin]" }
  return [tcl::mathfunc::$side {*}$times]
}

# Pins of a clock's path from a register's clock pin back to the source, through buffers,
# gates and muxes by the one input that carries the clock, and across the partitions' pins.
proc clock_path {pin clock} {
  set nodes {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { break }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      # a partition's input pin: the net outside it drives
      set port [get_pins -quiet [get_full_name $net]]
      if {[llength $port] != 1} { break }
      set pin $port
      continue
    }
    if {[llength $drivers] != 1} { break }
    lappend nodes [get_full_name $drivers]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"] {
      if {$clock in [lmap item [get_property $input clocks] { get_full_name $item }]} { lappend inputs $input }
    }
    if {[llength $inputs] != 1} { break }
    set pin [lindex $inputs 0]
  }
  return $nodes
}

# Clock reconvergence pessimism of a bus: the late less the early arrival at the last pin
# that the clock paths of all its launching flops share. One buffer cannot be slow for one
# bit and fast for the other, so that much of the spread is no skew.
proc common_pessimism {pins clock} {
  set paths [lmap pin $pins { clock_path $pin $clock }]
  foreach node [lindex $paths 0] {
    set shared 1
    foreach path [lrange $paths 1 end] {
      if {$node ni $path} { set shared 0; break }
    }
    if {$shared} {
      set pin [get_pins $node]
      return [list $node [expr {[arrival $pin max rise] - [arrival $pin min rise]}]]
    }
  }
  return [list "" 0.0]
}

set report [open $::env(REPORT) w]
puts $report "Gray pointer buses of $level at $corner, spread at most $spread_limit ps, path at most $path_limit ps"
puts $report ""
puts $report [format "%-44s %4s %8s %8s %8s %8s %8s %8s  %s" bus bits early late raw common spread path result]
set misses 0
set buses 0
set commons {}
foreach prefix $prefixes {
  foreach {buffer width} $buffers {
    foreach pointer {write read} {
      set bus "$prefix$buffer.${pointer}_gray_q"
      set early {}
      set late {}
      set paths {}
      set launches {}
      for {set bit 0} {$bit < $width} {incr bit} {
        set launch [get_pins -quiet "$prefix$buffer.${pointer}_gray_q\\\[$bit\\\]*/CLK"]
        set capture [get_pins -quiet "$prefix$buffer.u_${pointer}_sync.stage1_q\\\[$bit\\\]*/D"]
        if {[llength $launch] != 1 || [llength $capture] != 1} {
          error "$bus bit $bit: found [llength $launch] launching and [llength $capture] capturing flops"
        }
        lappend launches $launch
        lappend early [arrival $capture min]
        lappend late [arrival $capture max]
        lappend paths [expr {[arrival $capture max] - [arrival $launch max rise]}]
      }
      # Spread is the latest arrival of any bit less the earliest of any other, both counted
      # from the clock's source, so that skew between the launching flops counts too, less
      # the pessimism of the clock path that all of them share.
      set clock [lmap item [get_property [lindex $launches 0] clocks] { get_full_name $item }]
      if {[llength $clock] != 1} { error "$bus: launched by [llength $clock] clocks" }
      lassign [common_pessimism $launches $clock] common pessimism
      set raw [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
      set spread [expr {$raw - $pessimism}]
      set path [tcl::mathfunc::max {*}$paths]
      set result pass
      if {$spread > $spread_limit || $path > $path_limit} {
        set result MISS
        incr misses
      }
      puts $report [format "%-44s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $bus $width \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $raw $pessimism $spread $path $result]
      lappend commons "$bus: $common"

      incr buses
    }
  }
}

puts $report ""
puts $report "raw: latest less earliest arrival; common: pessimism of the shared clock path, at"
foreach line $commons { puts $report "  $line" }
puts $report ""
puts $report "$buses buses, $misses over a limit"
close $report
puts "check_gray: $level $corner: $buses buses, $misses over a limit"
if {$buses != 6 * [llength $prefixes] || $misses} { exit 1 }
