# Scan chains by clock domain and location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# flops by clock and edge, as the timer sees them in functional mode
# all_registers follows a clock through the root muxes whatever their select, so a flop
# counts only for the clocks that reach its clock pin under the case analysis.
set domain_of [dict create]
set edge_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    foreach cell [all_registers -cells -edge_triggered -${edge}_clock $clock_name] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SI] eq "NULL"} { continue }
      set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
      if {$clock_name ni [lmap arriving [get_property $clock_pin clocks] { get_name $arriving }]} { continue }
      if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $clock_name} {
        error "[$inst getName] is clocked by both [dict get $domain_of $inst] and $clock_name"
      }
      dict set domain_of $inst $clock_name
      dict set edge_of $inst $edge
    }
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain_of $inst]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops have no clock, such as [lindex $unclocked 0]"
}

set flops [dict create]
dict for {inst clock_name} $domain_of {
  dict lappend flops $clock_name $inst
}

# chains per domain
# Each domain starts with one chain, and every further chain goes to the domain whose
# chains are longest, so the lengths come out as even as the domains allow. Where there
# are more domains than chains, the smallest ones share the last chain, with lockup
# latches between them.
set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}
}}} [dict keys $flops]]
set chains_of [dict create]
foreach clock_name [lrange $domains 0 [expr {$scan_chains - 1}]] { dict set chains_of $clock_name 1 }
set shared [lrange $domains $scan_chains end]
for {set total [dict size $chains_of]} {$total < $scan_chains} {incr total} {
  set longest ""
  set longest_length 0
  dict for {clock_name count} $chains_of {
    set length [expr {double([llength [dict get $flops $clock_name]]) / $count}]
    if {$length > $longest_length} {
      set longest $clock_name
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of 10 um, walked east and west in turn, keep a chain's wires short.
proc serpentine {insts} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Falling-edge flops lead a chain, so that the rising-edge flops after them need no
# lockup latch.
proc order_by_edge {insts} {
  set strip {rise {} fall {}}
  foreach inst $insts {
    dict lappend strip [dict get $::edge_of $inst] $inst
  }
  return [concat [serpentine [dict get $strip fall]] [serpentine [dict get $strip rise]]]
}

# strips west to east
set chains {}
dict for {clock_name count} $chains_of {
  set members {}
  foreach inst [dict get $flops $clock_name] {
    lappend members [list [lindex [center $inst] 0] $inst]
  }
  set members [lsort -integer -index 0 $members]
  set size [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $size / $count}]
    set last [expr {($k + 1) * $size / $count - 1}]
    set strip {}
    foreach item [lrange $members $first $last] { lappend strip [lindex $item 1] }
    set chain [order_by_edge $strip]
    if {$k == $count - 1 && $clock_name eq [lindex $domains [expr {$scan_chains - 1}]]} {
      foreach small $shared {
        lappend chain {*}[order_by_edge [dict get $flops $small]]
      }
    }
    if {[llength $chain] > $scan_chain_limit} {
      error "a chain of [llength $chain] flops in $clock_name, over $scan_chain_limit"
    }
    lappend chains [list [lindex [center [lindex $members $first 1]] 0] $clock_name $chain]
  }
}
set chains [lsort -integer -index 0 $chains]

# The first stage of a synchronizer takes its D, through buffers, from a flop of another
# domain or from an asynchronous input.
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source [$candidate getInst] }
    }
    if {$source eq ""} { return {} }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return [list cell $source] }
    set net [[$source findITerm A] getNet]
  }
  return {}
}
proc synchronizer_start {inst} {
  global domain_of async_inputs
  lassign [driver_of [$inst findITerm D]] kind driver
  if {$kind eq "port"} {
    return [expr {$driver in $async_inputs}]
  }
  if {$kind eq "cell" && [dict exists $domain_of $driver]} {
    return [expr {[dict get $domain_of $driver] ne [dict get $domain_of $inst]}]
  }
  return 0
}

# A flop launches a crossing when its output reaches, through buffers, a flop of another
# domain.
proc crossing_source {inst} {
  global domain_of
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[dict exists $domain_of $load] && [dict get $domain_of $load] ne [dict get $domain_of $inst]} {
        return 1
      }
    }
  }
  return 0
}
proc crossing_flop {inst} {
  return [expr {[synchronizer_start $inst] || [crossing_source $inst]}]
}

proc lockup {from} {
  global block db lockup_cell lockups
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_[incr lockups]"]
  set net [odb::dbNet_create $block "scan_lockup_net_$lockups"]
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [[$from findITerm QN] getNet]
  [$latch findITerm Q] connect $net
  $latch setLocation {*}[$from getLocation]
  $latch setPlacementStatus PLACED
  return $net
}

# stitch
set lockups 0
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
set index [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
foreach item $chains {
  lassign $item x clock_name chain

  # A chain must end neither on a synchronizer's first stage nor on a flop that launches a
  # crossing, such as a Gray pointer: the crossing check would find scan_out beside the
  # synchronizer. Such a flop is moved back.
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [crossing_flop [lindex $chain end]]} {
    set moved [lindex $chain end]
    set chain [linsert [lrange $chain 0 end-1] [incr position -1] $moved]
  }
  if {[crossing_flop [lindex $chain end]]} {
    error "chain $index ends on a crossing, [[lindex $chain end] getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set previous ""
  set chain_lockups 0
  foreach inst $chain {
    if {$previous ne ""} {
      set net [[$previous findITerm QN] getNet]
      if {[dict get $domain_of $previous] ne [dict get $domain_of $inst]
          || ([dict get $edge_of $previous] eq "rise" && [dict get $edge_of $inst] eq "fall")} {
        set net [lockup $previous]
        incr chain_lockups
      }
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # The RTL drives the scan outputs low: the tie cell goes once it drives nothing.
  # Where the level's own chains end at a port, a lockup latch holds the output for half a
  # cycle: flat shift timing counts it from the partitions' later clock.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {[info exists scan_output_lockups] && $scan_output_lockups} {
    if {[dict get $edge_of $previous] ne "rise"} { error "chain $index ends on a falling-edge flop" }
    $scan_out connect [lockup $previous]
    incr chain_lockups
  } else {
    $scan_out connect [[$previous findITerm QN] getNet]
  }
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old_net
    }
  }

  set falling 0
  foreach inst $chain {
    if {[dict get $edge_of $inst] eq "fall"} { incr falling }
  }
  puts $report [format "scan_in\[%d\] %-10s %5d flops %4d falling %2d lockups  %s .. %s" \
    $index $clock_name [llength $chain] $falling $chain_lockups [[lindex $chain 0] getName] [$previous getName]]
  incr index
}
close $report
puts "scan: [llength $chains] chains, $lockups lockup latches"
