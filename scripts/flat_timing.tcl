# Setup and hold of a level in one mode and corner, the top flat across its partitions

source [file dirname [info script]]/load_design.tcl

# OpenSTA passes no edge through a clock gate whose SE pin is held at 1, which would leave
# every gated register untimed in shift mode. scan_en is freed here without an input
# delay, so the gates pass the clock and no path starts at the pin.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set report [open $::env(REPORT) w]
puts $report "Timing of $level in $mode mode at $corner, [expr {$level eq $partition ? {alone} : {flat across the partitions}}]"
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

# The lane interfaces, timed from lane clock at the block's pins: the sample window at the
# capture flops, and the margin of pe and the trims at the pins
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
  puts $report [format "%-8s %-6s %10s %9s  %s" interface check "worst ns" paths "worst endpoint"]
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
      puts $report [format "%-8s %-6s %10.4f %9d  %s" $interface $check [expr {[get_property $worst slack] / 1000.0}] \
        [llength $paths] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# unconstrained endpoints and the worst paths of each kind
puts $report ""
with_output_to_variable text { check_setup -unconstrained_endpoints }
puts $report $text
foreach side {max min} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 5 -format end }
  puts $report $text
}
close $report
puts "flat_timing: $level $mode $corner: $failing failing endpoints"
if {$failing} { exit 1 }
