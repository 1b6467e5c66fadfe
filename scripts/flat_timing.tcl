# Setup and hold of a level in one mode and corner, the top flat across its partitions

source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/targets.tcl

# OpenSTA passes no edge through a clock gate whose SE pin is held at 1, which would leave
# every gated register untimed in shift mode. scan_en is freed here without an input
# delay, so the gates pass the clock and no path starts at the pin.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set report [open $::env(REPORT) w]
puts $report "Timing of $level in $mode mode at $corner, [expr {$level eq $partition ? {alone} : {flat across the partitions}}]"
puts $report ""
puts $report [format "%-6s %10s %12s %10s %10s  %s" check "worst ns" "total ns" failing "target ns" result]
set failing 0
set open 0
foreach {check side bound} [list setup max $::env(SETUP_TARGET_PS) hold min $::env(HOLD_TARGET_PS)] {
  set worst [expr {[worst_slack -$side] / 1000.0}]
  set total [expr {[total_negative_slack -$side] / 1000.0}]
  set count [sta::endpoint_violation_count $side]
  set result [target $level.timing.$mode.$corner.$check [expr {$worst * 1000.0}] $bound min [expr {$count > 0}]]
  if {$result eq "OPEN"} { incr open }
  puts $report [format "%-6s %10.4f %12.4f %10d %10.4f  %s" $check $worst $total $count [expr {$bound / 1000.0}] $result]
  incr failing $count
}

# The lane interfaces, timed from lane clock at the block's pins: the sample window at the
# capture flops, and the margin of pe and the trims at the pins. The release target on
# that margin holds flat at the top, at the target corner.
# A level without lane ports (a small bad input) says so in the report.
set lane_ports [get_ports -quiet {sample* lane*_sample*}]
if {$mode eq "func" && ![llength $lane_ports]} {
  puts $report ""
  puts $report "Lane interfaces from the pin clock: this netlist has no lane ports"
}
if {$mode eq "func" && [llength $lane_ports]} {
  if {$level eq $partition} {
    set interfaces [list sample [get_ports {sample* sample_odd}] {} output {} [get_ports {pe* trim_*}]]
  } else {
    set interfaces [list sample [get_ports lane*_sample*] {} output {} [get_ports {lane*_pe* lane*_trim_*}]]
  }
  puts $report ""
  puts $report "Lane interfaces from the pin clock"
  puts $report ""
  puts $report [format "%-8s %-6s %10s %9s %10s  %-6s  %s" interface check "worst ns" paths "target ns" result "worst endpoint"]
  foreach {interface from to} $interfaces {
    foreach {check side} {setup max hold min} {
      set paths [expr {$interface eq "sample"
        ? [find_timing_paths -from $from -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        : [find_timing_paths -to $to -path_delay $side -group_path_count 100000 -endpoint_path_count 1]}]
      if {![llength $paths]} { error "no $check paths on the $interface interface" }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
      }
      set slack [get_property $worst slack]
      set bound "-"
      set result "-"
      if {$level ne $partition && $interface eq "output" && $check eq "setup" && $corner eq $::env(TARGET_CORNER)} {
        set bound [format %.4f [expr {$::env(PE_TARGET_PS) / 1000.0}]]
        set result [target $level.timing.$mode.$corner.output $slack $::env(PE_TARGET_PS) min]
        if {$result eq "OPEN"} { incr open }
      }
      puts $report [format "%-8s %-6s %10.4f %9d %10s  %-6s  %s" $interface $check [expr {$slack / 1000.0}] \
        [llength $paths] $bound $result [get_full_name [get_property $worst endpoint]]]
    }
  }
}

puts $report ""
set faults [report_targets $report]

# unconstrained endpoints and the worst paths of each kind
with_output_to_variable text { check_setup -unconstrained_endpoints }
puts $report $text
foreach side {max min} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 5 -format end }
  puts $report $text
}
close $report
puts "flat_timing: $level $mode $corner: $failing failing endpoints, [llength $target_misses] targets missed, $open open"
if {$failing || $faults} { exit 1 }
