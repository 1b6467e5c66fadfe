# The top's delays between the lane pins at the block edge and the partition pins, and the
# partition budgets that they leave, at one corner

source $::env(FLOW_DIR)/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc need {path} {
  if {![file readable $path]} { error "missing input $path" }
  return $path
}

# the routed top on the partition's views
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
read_lef -library [need $::env(LANE_VIEWS)/rxdsp_lane.lef]
read_lef -library [need $::env(TPRAM_VIEWS)/tpram_64x64.lef]
read_lef -library [need $platform/lef/fakeram7_256x32.lef]
foreach lib $cell_libs { read_liberty $lib }
read_liberty [need $::env(LANE_VIEWS)/rxdsp_lane.$corner.lib]
read_liberty [need $::env(TPRAM_VIEWS)/tpram_64x64.lib]
read_liberty [need $platform/lib/NLDM/fakeram7_256x32.lib]
read_verilog [need $::env(TOP_NETLIST)]
link_design rxdsp
read_spef [need $::env(TOP_PARASITICS)]
set ::clock_tree_built 1
read_sdc [need $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
read_spef [need $::env(TOP_PARASITICS)]

# Arrival at a path's first and last point, and at the pin where it crosses the partition
proc path_points {path_end} {
  set points [get_property $path_end points]
  if {[llength $points] < 2} { error "a path with [llength $points] points" }
  return $points
}
proc point_arrival {point} { return [get_property $point arrival] }
proc point_name {point} { return [get_full_name [get_property $point pin]] }

# Spread of the top's delays over every path of a kind, one path to each endpoint
proc spread {side to} {
  set paths [find_timing_paths -to $to -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} { error "no $side paths to [llength $to] pins" }
  return $paths
}

set report [open $::env(REPORT) w]
puts $report "Top delays between the block pins and the partition pins at $corner, in ps"
puts $report ""
puts $report [format "%-6s %-7s %9s %9s  %s" lane kind early late "from"]
set worst(sample_max) -1e9
set worst(sample_min) 1e9
set worst(output_max) -1e9
set worst(output_min) 1e9
foreach lane {0 1 2 3} {
  set instance u_lane$lane

  # the clock from the block pin to the partition pin, on its rising edge
  with_output_to_variable text "report_clock_latency -clock lane${lane}_clk -digits 3"
  # The report gives the early arrival in its first column and the late one in its second.
  set edge [lindex [split [string map {"rise -> rise" \x01 "fall -> fall" \x01} $text] \x01] 1]
  set arrivals [regexp -all -inline -line "^\\s+(\\S+)\\s+network latency $instance/lane_clk\$" $edge]
  if {[llength $arrivals] != 4} { error "no early and late latency of lane${lane}_clk at $instance/lane_clk" }
  set clock_early [lindex $arrivals 1]
  set clock_late [lindex $arrivals 3]
  puts $report [format "%-6s %-7s %9.1f %9.1f  lane${lane}_clk to $instance/lane_clk" $lane clock $clock_early $clock_late]

  # outputs: partition pin to block pin
  foreach kind {pe trim} {
    set ports [get_ports lane${lane}_${kind}*]
    foreach side {max min} {
      set data($side) {}
      foreach path_end [spread $side $ports] {
        set points [path_points $path_end]
        if {![string match "$instance/${kind}*" [point_name [lindex $points 0]]]} {
          error "path to [point_name [lindex $points end]] does not start at $instance"
        }
        lappend data($side) [expr {[point_arrival [lindex $points end]] - [point_arrival [lindex $points 0]]}]
      }
    }
    set data_early [tcl::mathfunc::min {*}$data(min)]
    set data_late [tcl::mathfunc::max {*}$data(max)]
    puts $report [format "%-6s %-7s %9.1f %9.1f  $instance/$kind to the block pin" $lane $kind $data_early $data_late]
    set worst(output_max) [expr {max($worst(output_max), $clock_late + $data_late)}]
    set worst(output_min) [expr {min($worst(output_min), $clock_early + $data_early)}]
  }

  # samples: block pin to partition pin, against the clock at the partition pin
  set pins [get_pins $instance/sample*]
  foreach side {max min} {
    set data($side) {}
    foreach path_end [spread $side $pins] {
      set points [path_points $path_end]
      lappend data($side) [expr {[point_arrival [lindex $points end]] - [point_arrival [lindex $points 0]]}]
    }
  }
  set data_early [tcl::mathfunc::min {*}$data(min)]
  set data_late [tcl::mathfunc::max {*}$data(max)]
  puts $report [format "%-6s %-7s %9.1f %9.1f  block pin to $instance/sample" $lane sample $data_early $data_late]
  set worst(sample_max) [expr {max($worst(sample_max), $data_late - $clock_early)}]
  set worst(sample_min) [expr {min($worst(sample_min), $data_early - $clock_late)}]
}

# The partition's pin-referred budgets: the top's own share is added to or taken from
# the block's, so that the two levels add up. Those in the partition's constraints must
# be at least as tight.
set sdc_text [read [open [need $::env(PARTITION_INTERFACES)]]]
set failing 0
puts $report ""
puts $report "Partition budgets that the top leaves at $corner, in ps from lane_clk at the partition pin"
puts $report ""
puts $report [format "%-20s %9s %9s  %s" budget derived given verdict]
foreach {name command side ports derived} [list \
    "sample input, max" set_input_delay max lane_inputs [expr {380 + $worst(sample_max)}] \
    "sample input, min" set_input_delay min lane_inputs [expr {0 + $worst(sample_min)}] \
    "pe and trims, max" set_output_delay max lane_outputs [expr {420 + $worst(output_max)}] \
    "pe and trims, min" set_output_delay min lane_outputs [expr {0 + $worst(output_min)}]] {
  if {![regexp -line "^$command -clock lane_clk -$side (\\S+) \\\$$ports\$" $sdc_text -> given]} {
    error "no $command -$side on \$$ports in $::env(PARTITION_INTERFACES)"
  }
  set holds [expr {$side eq "max" ? $given >= $derived : $given <= $derived}]
  if {!$holds} { incr failing }
  puts $report [format "%-20s %9.1f %9.1f  %s" $name $derived $given [expr {$holds ? "holds" : "MISSED"}]]
}

# The partition flow's own repair targets for pe and the trims (pin_arrivals in its
# settings) may come before the constraint's budget, never after it.
set views_sdc [read [open [need $::env(PARTITION_CLOCKS)]]]
if {![regexp -line {^set_clock_uncertainty -setup (\S+) \[all_clocks\]$} $views_sdc -> uncertainty]} {
  error "no setup uncertainty on all clocks in $::env(PARTITION_CLOCKS)"
}
if {![regexp -line {^create_clock -name lane_clk -period (\S+) } $views_sdc -> period]} {
  error "no lane_clk in $::env(PARTITION_CLOCKS)"
}
regexp -line {^set_output_delay -clock lane_clk -max (\S+) \$lane_outputs$} $sdc_text -> given
set budget [expr {$period - $uncertainty - $given}]
set settings [interp create]
$settings eval [list source [need $::env(PARTITION_SETTINGS)]]
set targets [$settings eval {expr {[info exists pin_arrivals] ? $pin_arrivals : {}}}]
interp delete $settings
puts $report ""
puts $report [format "The partition flow's repair targets against the constraint's %.1f ps" $budget]
puts $report ""
if {![llength $targets]} {
  puts $report "none: repair aims at the constraint"
}
foreach {ports arrival} $targets {
  set holds [expr {$arrival <= $budget}]
  if {!$holds} { incr failing }
  puts $report [format "%-40s %9.1f  %s" $ports $arrival [expr {$holds ? "holds" : "LATER"}]]
}
close $report
puts "lane_budgets: $corner: $failing partition budgets or repair targets looser than the top leaves"
if {$failing} { exit 1 }
