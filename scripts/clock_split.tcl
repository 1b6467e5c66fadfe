# Clock arrivals of the flat top taken apart at the partition pins, for one corner

source [file dirname [info script]]/load_design.tcl

proc late {pin} {
  set time [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} { error "no clock arrival at $pin" }
  return $time
}

# A partition pin is hierarchical, and a timer that gives it no arrival is answered by the
# first cell behind it, the partition's clock mux.
proc pin_late {pin mux_input} {
  if {[catch {late $pin} time]} { return [late $mux_input] }
  return $time
}

# Registers of a clock under a prefix, counted where the clock itself arrives and at their
# active edge; "" takes the top's own. Returns count, mean and latest late arrival, latest sink.
proc sinks {clock prefix} {
  set period [get_property [get_clocks $clock] period]
  set count 0
  set sum 0.0
  set latest -1e9
  set latest_pin ""
  foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {$prefix eq "" ? [string match u_lane?/* $name] : [string first $prefix $name] != 0} { continue }
      if {$clock ni [lmap item [get_property $pin clocks] { get_full_name $item }]} { continue }
      if {[get_property [get_cells -of_objects $pin] ref_name] in {fakeram7_256x32 tpram_64x64}} { continue }
      set time [expr {[get_property $pin arrival_max_$edge] - $offset}]
      incr count
      set sum [expr {$sum + $time}]
      if {$time > $latest} {
        set latest $time
        set latest_pin $name
      }
    }
  }
  if {!$count} { error "no $clock register under '$prefix'" }
  return [list $count [expr {$sum / $count}] $latest $latest_pin]
}

# Latest output of the cells named by a pattern, as the end of a chain of tree cells.
proc chain_end {pattern} {
  set latest ""
  foreach pin [get_pins -quiet $pattern/Y] {
    set time [get_property $pin arrival_max_rise]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  return $latest
}

puts "clock_split: $level $corner $mode, late arrivals at the active edge in ps"

# core_clk
set root [late u_clock_mux.u_mux/Y]
lassign [sinks core_clk ""] count mean latest latest_pin
puts [format "core_clk top mux out %7.1f" $root]
puts [format "core_clk top own      %5d sinks mean %6.1f latest %6.1f  %s" $count $mean $latest $latest_pin]
set top_latest $latest_pin
foreach lane $lanes {
  set pin [pin_late $lane/core_clk $lane/u_core_clock_mux.u_mux/A1]
  set mux [late $lane/u_core_clock_mux.u_mux/Y]
  set balance [chain_end "$lane/core_clk_balance*"]
  lassign [sinks core_clk $lane/] count mean latest latest_pin
  puts [format "core_clk %s pin %6.1f mux in %6.1f mux out %6.1f balanced %6s  %4d sinks mean %6.1f latest %6.1f (pin to latest %5.1f)  %s" \
    $lane $pin [late $lane/u_core_clock_mux.u_mux/A1] $mux [expr {$balance eq "" ? "-" : [format %.1f $balance]}] $count $mean $latest [expr {$latest - $pin}] $latest_pin]
}

# lane clocks and the pe registers
foreach lane $lanes {
  set index [string index $lane end]
  set pin [pin_late $lane/lane_clk $lane/u_lane_clock_mux.u_mux/A1]
  set mux [late $lane/u_lane_clock_mux.u_mux/Y]
  lassign [sinks lane${index}_clk $lane/] count mean latest latest_pin
  set pe_latest 0.0
  foreach pe [get_pins $lane/u_core.u_phase.pe*/CLK] {
    set pe_latest [expr {max($pe_latest, [get_property $pe arrival_max_rise])}]
  }
  puts [format "lane%s_clk pin %6.1f mux out %6.1f  %4d sinks mean %6.1f latest %6.1f (pin to latest %5.1f)  pe registers latest %6.1f" \
    $index $pin $mux $count $mean $latest [expr {$latest - $pin}] $pe_latest]
}

# clock paths: the top's latest sink, and a partition's core registers through their pin
set cell [get_cells -of_objects [get_pins $top_latest]]
report_checks -path_delay max -from $cell -format full_clock_expanded -group_path_count 1 -fields {fanout cap slew}
foreach lane $lanes {
  report_checks -path_delay max -from [get_pins $lane/u_stream.u_decision.read_data_q*/CLK] \
    -to [all_registers -clock core_clk -data_pins] -format full_clock_expanded -group_path_count 1 -fields {fanout cap slew}
}

# the worst pe and trim paths
report_checks -path_delay max -to [get_ports {lane*_pe* lane*_trim_*}] -format full_clock_expanded -group_path_count 1

# flat setup and hold at this corner
puts [format "flat setup worst %.4f ns total %.4f ns, hold worst %.4f ns" \
  [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}] \
  [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
  [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]]
