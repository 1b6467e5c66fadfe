# Clock trees, timing repair against the built trees, detailed placement

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).cfg.tcl
set_thread_count $threads

read_corners $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_db $::env(BUILD_DIR)/4_place.odb
set sdc_file $::env(SDC_FILE)
read_sdc -mode func $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at the signal average (51 ohm/um); the trunks run on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# roots
# The scan clock mux behind each clock port is the root of its tree and must stay one cell.
set block [ord::get_db_block]
set roots [get_cells -quiet *clock_mux.u_mux]
if {![llength $roots]} { error "no clock mux found at the clock roots" }
set_dont_touch $roots

# SRAM clock pins off the macro tree
# The tree builder puts SRAM clock pins and partition pins on one tree of their own. The
# SRAMs are taken off here and hung on the register tree once it stands, so they are
# clocked with the registers that they talk to.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [info exists partition] && [$master getName] eq $partition} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} { continue }
    lappend sram_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "[llength $sram_pins] SRAM clock pins held off the tree"

# partition pins fed from the root
# A partition's scan_clk pin carries its own shift tree inside, which the tree builder would
# balance against the registers and so take the whole tree late. Those pins are held off
# and fed from the root afterwards, so that in shift mode the partitions' trees start with
# the top's.
set root_pins {}
if {[info exists partition_root_pins]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} { continue }
    foreach name $partition_root_pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      set driver ""
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} { set driver [$source getInst] }
      }
      if {$driver eq ""} { error "no driver on [$inst getName]/$name" }
      lappend root_pins [list $iterm $driver]
      $iterm disconnect
    }
  }
}
puts "[llength $root_pins] partition pins held off the tree"

# a root mux of their own
# In shift mode the top's own registers are balanced against the partitions' registers by
# buffers on their mux's scan_clk input. The partitions' pins take the same clock from a
# second mux, so that those buffers do not delay them as well. Its functional input is the
# first mux's output, which gives the same clock in both modes and leaves the clock port
# a single load; it is joined once the tree stands, so that the tree builder does not take
# it for a sink.
if {[llength $root_pins] && [info exists partition_root_mux] && $partition_root_mux} {
  set own_mux [lindex $root_pins 0 1]
  set feed_mux [odb::dbInst_create $block [$own_mux getMaster] [$own_mux getName]_partitions]
  foreach iterm [$own_mux getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial] || $name eq "A1"} { continue }
    [$feed_mux findITerm $name] connect $net
  }
  [$feed_mux findITerm Y] connect [odb::dbNet_create $block partition_scan_clk]
  lassign [$own_mux getLocation] x y
  $feed_mux setLocation $x [expr {$y + 4 * 270}]
  $feed_mux setPlacementStatus PLACED
  set root_pins [lmap item $root_pins { list [lindex $item 0] $feed_mux }]
  puts "partition pins fed from [$feed_mux getName]"
}

# A level may let each leaf drive more register clock pins than the tree builder's own fill.
set cluster_args {}
if {[info exists clock_cluster_size]} {
  lappend cluster_args -sink_clustering_size $clock_cluster_size
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -max_skew $clock_max_skew -no_gate_clones -apply_ndr half {*}$cluster_args

# SRAM clock pins on the nearest leaf of their own clock
# A leaf is a tree buffer that drives register clock pins; its clock is the cell at the
# head of its chain of tree buffers.
proc tree_head {inst} {
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inst $driver
  }
  return [$inst getName]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves [list $inst [tree_head $inst]]
      break
    }
  }
}
set sram_leaves [dict create]
foreach item $sram_pins {
  lassign $item iterm old_net
  set head ""
  foreach source [$old_net getITerms] {
    if {[$source isOutputSignal]} { set head [[$source getInst] getName] }
  }
  lassign [$iterm getAvgXY] -> x y
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf inst leaf_head
    if {$leaf_head ne $head} { continue }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of $head for [[$iterm getInst] getName]" }
  $iterm connect [[$best findITerm Y] getNet]
  dict lappend sram_leaves $best [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# A buffer beside each such leaf drives its SRAMs, so that their wire does not slow the
# leaf's registers.
dict for {leaf pins} $sram_leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list [expr {$leaf_x / 1000.0}] [expr {$leaf_y / 1000.0}]] \
    -buffer_name sram_clock -net_name sram_clock
}

# Those pins are fed from the root mux by a trunk of clock buffers up the mux's channel to
# the partitions' north edge, and from there by a branch to each pin, with buffers at most
# a wire step apart. The trunk starts a few um up, clear of the port buffers at the mouth.
proc chain_buffers {loads points} {
  foreach point [lreverse $points] {
    insert_buffer -buffer_cell $::clock_buffer -load_pins $loads -location $point -buffer_name root_feed -net_name root_feed
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}
if {[info exists feed_mux]} {
  [$feed_mux findITerm A1] connect [[$own_mux findITerm Y] getNet]
}
if {[llength $root_pins]} {
  set root_inst [lindex $root_pins 0 1]
  set root_net [[$root_inst findITerm Y] getNet]
  lassign [$root_inst getLocation] root_x root_y
  set root_x [expr {$root_x / 1000.0}]
  set root_y [expr {$root_y / 1000.0}]
  set pins {}
  foreach item $root_pins {
    set iterm [lindex $item 0]
    $iterm connect $root_net
    lassign [$iterm getAvgXY] -> pin_x pin_y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]
  }

  # trunk
  set hub_y [expr {[lindex $pins 2] + 1.0}]
  set trunk_start [expr {$root_y + 10.0}]
  set count [expr {int(ceil(($hub_y - $trunk_start) / $root_pin_step)) + 1}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list $root_x [expr {$trunk_start + ($hub_y - $trunk_start) * $index / ($count - 1.0)}]]
  }
  chain_buffers [lmap {pin x y} $pins { set pin }] $points
  puts "root feed trunk: $count buffers"

  # branches
  foreach {pin pin_x pin_y} $pins {
    set count [expr {max(1, int(ceil(abs($pin_x - $root_x) / $root_pin_step)))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
      lappend points [list [expr {$root_x + ($pin_x - $root_x) * $index / double($count)}] $hub_y]
    }
    chain_buffers $pin $points
    puts [format "%s fed from the trunk through %d buffers over %.0f um" [get_full_name $pin] $count [expr {abs($pin_x - $root_x)}]]
  }
}

# The tree builder buffers each clock port's own net too. Those buffers go again, so that
# the mux is the first cell of each tree and a lane clock reaches its partition pin
# unbuffered; the resizer refuses them as port buffers, so the netlist is edited here.
unset_dont_touch $roots
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm eq "NULL"} { continue }
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
      set buffered [[$inst findITerm Y] getNet]
      foreach load [$buffered getITerms] {
        if {[$load getInst] eq $inst} { continue }
        $load disconnect
        $load connect $port_net
      }
      puts "clock port [$bterm getName]: buffer [$inst getName] taken out"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $buffered
    }
  }
}

# the roots stood
foreach root $roots {
  set name [get_full_name $root]
  if {[$block findInst $name] eq "NULL"} { error "clock root $name is gone" }
}

set ::clock_tree_built 1
estimate_parasitics -placement

# trees balanced for shift mode
# In shift mode scan_clk drives every tree of the level through its mux, so a tree that is
# shorter than the latest one gets buffers until their mean arrivals meet. They are counted
# after the mux and then moved to its scan_clk input, so that the functional clock does not
# pass them.
set latest 0
foreach clock [all_clocks] {
  set latest [expr {max($latest, [mean_clock_arrival [get_name $clock] SS])}]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set root_net ""
  foreach source [get_property $clock sources] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_full_name $cell] in [lmap root $roots { get_full_name $root }]} {
        set root_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set mux $cell
      }
    }
  }
  if {$root_net eq ""} { continue }
  for {set step 1} {$step <= 8} {incr step} {
    set mean [mean_clock_arrival $name SS]
    if {$mean == 0 || $latest - $mean < $clock_balance_step / 2.0} { break }
    insert_buffer -buffer_cell $clock_buffer -net $root_net -buffer_name ${name}_balance -net_name ${name}_balance
    estimate_parasitics -placement
  }
  puts [format "%s tree: mean arrival %.1f ps, latest tree %.1f ps" $name [mean_clock_arrival $name SS] $latest]

  set count [expr {$step - 1}]
  if {!$count} { continue }
  foreach inst [$block getInsts] {
    if {![string match ${name}_balance* [$inst getName]]} { continue }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] eq $inst} { continue }
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  set scan_pin [get_pins -of_objects $mux -filter "name == B1"]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_buffer -load_pins $scan_pin -buffer_name ${name}_shift_balance -net_name ${name}_shift_balance
  }
  estimate_parasitics -placement
  puts [format "%s tree: %d balance buffers moved to %s, functional mean arrival %.1f ps" $name $count \
    [get_full_name $scan_pin] [mean_clock_arrival $name SS]]
}

# output registers a level up
# The gated leaves add a level to the tree, and the output registers would pass it too and
# lose its delay off their budget. Each leaf that drives them gets a twin beside it, fed from
# a tree net nearby. A whole level is worth 50 to 60 ps here, more than sign-off's 47 ps from
# the mean allow, so the net and the twin's size are those that bring the registers nearest to
# $early_output_lead ps ahead of the mean, tried in place on the nets that promise most.
if {[info exists early_outputs]} {
  proc output_register {net} {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return "" }
      if {[$driver findITerm CLK] ne "NULL"} { return $driver }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
  }
  foreach scene {SS FF} { set output_means($scene) [mean_clock_arrival $pin_clock $scene] }
  proc earliest {pins} {
    set lead 0
    foreach scene {SS FF} {
      foreach pin $pins { set lead [expr {max($lead, $::output_means($scene) - [scene_latency $pin $scene $::pin_clock])}] }
    }
    return $lead
  }
  # The twin on a net, through a delay buffer of the first cell where two are named.
  proc twin_branch {twin net cells} {
    set input [$twin findITerm A]
    set feed [$input getNet]
    set driver [net_driver $feed]
    if {$driver ne "" && [string match output_delay* [$driver getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $feed
    }
    $input disconnect
    $input connect $net
    replace_cell $twin [lindex $cells end]
    if {[llength $cells] > 1} {
      lassign [$twin getLocation] x y
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins [$twin getName]/A] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name output_delay -net_name output_delay
    }
    estimate_parasitics -placement
    return $twin
  }

  set branch_pins [dict create]
  foreach port [get_ports $early_outputs] {
    set register [output_register [[$block findBTerm [get_name $port]] getNet]]
    if {$register eq ""} { error "no register drives [get_name $port]" }
    set clock_net [[$register findITerm CLK] getNet]
    dict set branch_pins $clock_net [$register getName] 1
  }
  foreach {leaf_net registers} $branch_pins {
    set leaf [net_driver $leaf_net]
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {![regexp {^BUF} [[$leaf getMaster] getName]] || $parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
      error "[$leaf_net getName]: no leaf and parent buffer above [lindex [dict keys $registers] 0]"
    }
    set pins [lmap name [dict keys $registers] { get_pins $name/CLK }]
    lassign [$leaf getLocation] leaf_x leaf_y
    set parent_arrival [scene_latency [get_pins [$parent getName]/Y] SS $pin_clock]
    set register_arrival [tcl::mathfunc::min {*}[lmap pin $pins { scene_latency $pin SS $pin_clock }]]
    set target [expr {$output_means(SS) - $early_output_lead}]
    set head [tree_head $leaf]
    set candidates {}
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]] || $inst eq $leaf || $inst eq $parent} { continue }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ![string match clknet_* [$net getName]]} { continue }
      lassign [$inst getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $early_output_reach * 1000 || [tree_head $inst] ne $head} { continue }
      set estimate [expr {[scene_latency [get_pins [$inst getName]/Y] SS $pin_clock] + $register_arrival - $parent_arrival}]
      lappend candidates [list [expr {abs($estimate - $target)}] [$net getName] $net]
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list [expr {$leaf_x / 1000.0}] [expr {$leaf_y / 1000.0}]] \
      -buffer_name output_branch -net_name output_branch
    set twin [net_driver [[[$block findInst [lindex [dict keys $registers] 0]] findITerm CLK] getNet]]

    # The estimates rank the nets, and the best few are tried in place.
    set best $leaf_net
    set best_error Inf
    set best_cells $clock_buffer
    foreach candidate [lrange [lsort -real -index 0 [lsort -index 1 $candidates]] 0 $early_output_trials-1] {
      set net [lindex $candidate 2]
      foreach cells $early_output_buffers {
        set twin [twin_branch $twin $net $cells]
        set lead [earliest $pins]
        if {$lead <= $early_output_lead + 15 && abs($lead - $early_output_lead) < $best_error} {
          set best $net
          set best_cells $cells
          set best_error [expr {abs($lead - $early_output_lead)}]
        }
      }
    }
    set twin [twin_branch $twin $best $best_cells]
    set branch "[$best getName] through [join $best_cells { and }]"
    puts [format "%d output registers of %s moved to %s on %s, at most %.1f ps ahead of the mean" \
      [llength $pins] [$leaf_net getName] [$twin getName] $branch [earliest $pins]]
  }
}

# inputs captured on the falling edge
# Falling edges pass the tree faster than rising ones, and the input budgets count from the
# mean rising arrival, so the flops that take an input port on the falling edge get their
# clock through one more buffer, a leaf net at a time.
set late_pins [dict create]
proc from_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach flop [all_registers -fall_clock [all_clocks] -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $flop]]
  if {![from_port [[$inst findITerm D] getNet]]} { continue }
  set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
  dict lappend late_pins [get_name [get_nets -of_objects $clock_pin]] $clock_pin
}
dict for {net pins} $late_pins {
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name capture_delay -net_name capture_delay
}
puts "[dict size $late_pins] leaf nets of falling-edge input flops given a buffer"
set_dont_touch $roots

# Port budgets count from the mean arrival at the registers, which is known only now.
read_sdc -mode func $sdc_file
functional_case
pin_arrival_budgets
estimate_parasitics -placement

# timing repair
# Setup is repaired in the functional mode alone; hold in both modes.
repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
read_shift_mode $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

# the top's own registers balanced for shift mode
# A partition's registers take scan_clk at its pin's arrival plus its own mean, which its
# view step wrote. Buffers go on the scan_clk input of the top's own mux while the top's own
# mean stays at or before the partitions' at SS and at FF: later, the chain inputs would
# lose hold against the block's mean, which the partitions' registers set.
if {[info exists feed_mux]} {
  set_mode shift
  foreach corner {SS FF} {
    set total 0.0
    set count 0
    foreach lib $::env(MACRO_LIBS) {
      if {![regexp {^(.*/(\w+))\.SS\.lib$} $lib -> stem partition_name]} { continue }
      set file [open [need_file $stem.$corner.shift.arrival]]
      set line [lsearch -inline -index 0 [split [string trim [read $file]] \n] scan_clk]
      close $file
      if {[llength $line] != 3} { error "no scan_clk line in $stem.$corner.shift.arrival" }
      lassign $line -> partition_mean registers
      foreach inst [get_cells -filter "ref_name == $partition_name"] {
        set pin [get_pins [get_full_name $inst]/scan_clk]
        set total [expr {$total + $registers * ([scene_latency $pin shift_$corner scan_clk] + $partition_mean)}]
        incr count $registers
      }
    }
    if {!$count} { error "no partition found for the shift balance" }
    set partitions($corner) [expr {$total / $count}]
  }
  proc own_means {} {
    set sinks [::clock_arrival::sinks scan_clk]
    return [list [::clock_arrival::mean [dict get $sinks shift_SS]] [::clock_arrival::mean [dict get $sinks shift_FF]]]
  }
  lassign [own_means] own_ss own_ff
  puts [format "shift mode: partitions' registers %.1f / %.1f ps, the top's own %.1f / %.1f ps (SS / FF)" \
    $partitions(SS) $partitions(FF) $own_ss $own_ff]
  set added 0
  set scan_pin [get_pins [$own_mux getName]/B1]
  unset_dont_touch [get_cells [$own_mux getName]]
  while {$added < 24} {
    insert_buffer -buffer_cell $clock_buffer -load_pins $scan_pin -buffer_name scan_clk_balance -net_name scan_clk_balance
    estimate_parasitics -placement
    lassign [own_means] next_ss next_ff
    if {$next_ss > $partitions(SS) || $next_ff > $partitions(FF)} {
      set iterm [$own_mux findITerm B1]
      set buffer [[lindex [lmap item [[$iterm getNet] getITerms] { if {[$item isOutputSignal]} { set item } else { continue } }] 0] getInst]
      set input_net [[$buffer findITerm A] getNet]
      set output_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      break
    }
    set own_ss $next_ss
    set own_ff $next_ff
    incr added
  }
  set_dont_touch [get_cells [$own_mux getName]]
  puts [format "shift mode: %d buffers on [$own_mux getName]/B1, the top's own registers at %.1f / %.1f ps" $added $own_ss $own_ff]
  set_mode func
}

hold_free_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/5_1_cts.odb
write_def $::env(BUILD_DIR)/5_1_cts.def

estimate_parasitics -placement
report_stage $::env(BUILD_DIR)/5_1_cts
