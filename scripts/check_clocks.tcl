# Insertion delay and skew of each clock tree, from its root pin to the registers

source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/targets.tcl

# Latency of a register is taken at its active edge, midway between early and late as
# sign-off counts it; insertion is the latest late arrival. Clock gates, lockup latches and
# the SRAMs are no sinks of the tree, and the SRAMs are listed on their own.
set memories {fakeram7_256x32 tpram_64x64}
proc latencies {clock prefix {want registers}} {
  global memories
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {$prefix ne "" && [string first $prefix $name] != 0} { continue }
      # all_registers -clock also returns registers of other clocks behind the partitions'
      # clock muxes, so a pin counts only where the clock itself arrives.
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} { error "no clock at $name" }
      if {$clock ni [lmap item $clocks { get_full_name $item }]} { continue }
      set memory [expr {[get_property [get_cells -of_objects $pin] ref_name] in $memories}]
      if {$memory != ($want eq "memories")} { continue }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || abs($late) > 1e6} { error "no clock arrival at $name" }
      dict set found $name [list [expr {($early + $late) / 2 - $offset}] [expr {$late - $offset}]]
    }
  }
  return $found
}

# One line a tree: root, sinks, insertion and skew against their limits and the release
# targets. Targets are judged at the target corner alone, and the other corners show the
# figures against the limits only.
set misses 0
set lines {}
proc judge {tree clock prefix root insertion_limit skew_limit {insertion_target ""} {skew_target ""} {want registers}} {
  global level corner
  upvar misses misses lines lines
  set sinks [latencies $clock $prefix $want]
  if {![dict size $sinks]} { error "$tree: no register on $clock" }
  set middles [lmap {name times} $sinks { lindex $times 0 }]
  set lates [lmap {name times} $sinks { lindex $times 1 }]
  set insertion [expr {[tcl::mathfunc::max {*}$lates] - $root}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]

  if {$corner ne $::env(TARGET_CORNER)} {
    set insertion_target ""
    set skew_target ""
  }
  set over_limit [expr {($insertion_limit ne "" && $insertion > $insertion_limit) || ($skew_limit ne "" && $skew > $skew_limit)}]
  set results {}
  if {$insertion_target ne ""} {
    lappend results [target $level.clocks.$tree.insertion $insertion $insertion_target max $over_limit]
  }
  if {$skew_target ne ""} {
    lappend results [target $level.clocks.$tree.skew $skew $skew_target max $over_limit]
  }
  set result [expr {"TARGET" in $results ? "TARGET" : "OPEN" in $results ? "OPEN" : "pass"}]
  if {$over_limit} {
    set result MISS
    incr misses
  }

  set latest ""
  dict for {name times} $sinks {
    if {[lindex $times 1] == [tcl::mathfunc::max {*}$lates]} { set latest $name }
  }
  set shown [lmap bound [list $insertion_limit $insertion_target $skew_limit $skew_target] {
    expr {$bound eq "" ? "-" : $bound}
  }]
  lappend lines [format "%-18s %6d %9.1f %6s %6s %7.1f %6s %6s  %-6s %s" $tree [dict size $sinks] \
    $insertion {*}[lrange $shown 0 1] $skew {*}[lrange $shown 2 3] $result $latest]
}

# A partition's lane tree starts at its own lane_clk pin, which the top only passes
# through, so its insertion counts from the arrival there.
proc pin_arrival {pin} {
  set time [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $time]} { error "no clock arrival at $pin" }
  return $time
}

# The partition's core tree counts from its core_clk pin, alone and flat at the top.
if {$level eq $partition} {
  judge lane_clk lane_clk "" 0.0 $::env(LANE_INSERTION_PS) $::env(LANE_SKEW_PS) \
    $::env(LANE_INSERTION_TARGET_PS) $::env(LANE_SKEW_TARGET_PS)
  judge core_clk core_clk "" 0.0 "" "" $::env(CORE_TREE_TARGET_PS)
} else {
  judge core_clk core_clk "" 0.0 $::env(CORE_INSERTION_PS) $::env(CORE_SKEW_PS) \
    $::env(CORE_INSERTION_TARGET_PS) $::env(CORE_SKEW_TARGET_PS)
  judge "core_clk SRAMs" core_clk "" 0.0 "" "" "" "" memories
  foreach lane $lanes {
    judge $lane/core_clk core_clk "$lane/" [pin_arrival $lane/core_clk] "" "" $::env(CORE_TREE_TARGET_PS)
  }
  foreach lane $lanes {
    set index [string index $lane end]
    judge "lane${index}_clk" lane${index}_clk "$lane/" [pin_arrival $lane/lane_clk] \
      $::env(LANE_INSERTION_PS) $::env(LANE_SKEW_PS) $::env(LANE_INSERTION_TARGET_PS) $::env(LANE_SKEW_TARGET_PS)
  }
}

set report [open $::env(REPORT) w]
puts $report "Clock trees of $level at $corner, flat across the partitions at the top"
puts $report "Release targets are judged at $::env(TARGET_CORNER), against the pending list $pending_path"
puts $report ""
puts $report [format "%-18s %6s %9s %6s %6s %7s %6s %6s  %-6s %s" tree sinks insertion limit target skew limit target \
  result "latest sink"]
foreach line $lines { puts $report $line }
puts $report ""
set faults [report_targets $report]
set open [llength [lsearch -all -regexp $lines {\sOPEN\s}]]
set summary "[llength $lines] trees, $misses over a limit, [llength $target_misses] over a target, $open open"
puts $report $summary
close $report
puts "check_clocks: $level $corner: $summary"
if {$misses || $faults} { exit 1 }
