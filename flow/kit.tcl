# ASAP7 views for the place-and-route sessions

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# timing views, every Vt that synthesis may use
proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      set pattern [string map [list * ${vt}_${corner}_nldm] $group]
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_$pattern
    }
  }
  return $libs
}
set cell_libs [corner_libs $corner]

# cells that the flow places or avoids
set tap_cell TAPCELL_ASAP7_75t_R
set lockup_cell DLLx1_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

proc read_views {macro_lefs macro_libs} {
  read_lef -tech $::tech_lef
  foreach lef $::cell_lefs { read_lef -library $lef }
  foreach lef $macro_lefs { read_lef -library $lef }
  foreach lib $::cell_libs { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
}

# Setup at SS and hold at SS and FF, as sign-off times them. A partition's view is
# taken at each corner; the SRAMs have one view for both.
proc read_corners {macro_lefs macro_libs} {
  read_lef -tech $::tech_lef
  foreach lef $::cell_lefs { read_lef -library $lef }
  foreach lef $macro_lefs { read_lef -library $lef }
  define_corners SS FF
  foreach corner {SS FF} {
    set ::corner_files($corner) [corner_libs $corner]
    foreach lib $macro_libs {
      lappend ::corner_files($corner) [regsub {\.SS\.lib$} $lib ".$corner.lib"]
    }
    foreach lib $::corner_files($corner) { read_liberty -corner $corner $lib }
  }
}

# Shift mode beside the functional one, for hold repair: the chains and the paths between
# the lane and core trees are timed on scan_clk there. Its scenes come first, so that the
# SDC's mean arrivals find the tree.
proc read_shift_mode {sdc} {
  set_mode shift
  foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty $::corner_files($corner)
  }
  read_sdc -mode shift $sdc
  set_mode func
}

# A file that a step reads, or a stop where it is missing.
proc need_file {path} {
  if {![file readable $path]} { error "missing input $path" }
  return $path
}

# The arrival of a clock's rising edge at a pin in one scene, midway between early and late.
proc scene_latency {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# timing and size figures of a saved stage
proc report_stage {report} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.max.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.min.rpt
  set summary [open $report.summary.rpt w]
  foreach {name command side} {setup_wns worst_slack_cmd max setup_tns total_negative_slack_cmd max
                                hold_wns worst_slack_cmd min hold_tns total_negative_slack_cmd min} {
    puts $summary "$name [format %.1f [sta::time_sta_ui [sta::$command $side]]]"
  }
  close $summary
  report_checks -path_delay max -group_path_count 1 -format end >> $report.summary.rpt
  report_checks -path_delay min -group_path_count 1 -format end >> $report.summary.rpt
  report_clock_latency -corner SS > $report.clocks.rpt
  report_clock_latency -corner FF >> $report.clocks.rpt
  report_clock_skew >> $report.clocks.rpt
  report_clock_skew -hold >> $report.clocks.rpt
  report_design_area > $report.area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
}

# router markers in a report of detailed_route -output_drc
proc drc_count {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# nets that a report of detailed_route -output_drc names
proc drc_nets {report} {
  if {![file exists $report]} { return {} }
  set file [open $report]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend nets [string map {\\ {}} $name]
  }
  close $file
  return [lsort -unique $nets]
}

# violation boxes of such a report, in database units: {xlo ylo xhi yhi} each
proc drc_boxes {report} {
  if {![file exists $report]} { return {} }
  set file [open $report]
  set boxes {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {match xlo ylo xhi yhi} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]] {
    lappend boxes [lmap v [list $xlo $ylo $xhi $yhi] { expr {round($v * $dbu)} }]
  }
  close $file
  return $boxes
}

# Repair targets of a level's own for outputs, in ps after the clock edge at the pin
# ({ports arrival ...} in pin_arrivals), set where repair should aim before the constraint's
# budget; sign-off and the views keep to the SDC. make lane-budgets fails one that is later
# than the constraint's.
proc pin_arrival_budgets {} {
  if {![info exists ::pin_arrivals]} { return }
  set latency [mean_clock_arrival $::pin_clock SS]
  set period [get_property [get_clocks $::pin_clock] period]
  foreach {ports arrival} $::pin_arrivals {
    set ports [get_ports $ports]
    set delay [expr {$period - $::setup_uncertainty - $arrival + $latency}]
    set_output_delay {*}[at_mean_arrival $::pin_clock] -max $delay $ports
    puts [format "%d outputs held to %.0f ps after the pin's clock edge (tree %.0f ps)" [llength $ports] $arrival $latency]
  }
}

# Nets that hold repair must leave alone: from each input port in $hold_free_inputs through
# its port buffers to the first cell that is no buffer.
proc hold_free_nets {} {
  if {![info exists ::hold_free_inputs]} { return }
  set block [ord::get_db_block]
  set nets {}
  foreach port [get_ports $::hold_free_inputs] {
    set net [[$block findBTerm [get_name $port]] getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  set_dont_touch [get_nets $nets]
  puts "[llength $nets] nets of [llength [get_ports $::hold_free_inputs]] inputs kept from hold repair"
}


# Functional-mode case analysis that the flow adds to the SDC: pins whose clock only
# serves the shift mode inside a partition, whose view knows no modes.
proc functional_case {} {
  if {![info exists ::functional_quiet_pins]} { return }
  set pins [get_pins $::functional_quiet_pins]
  set_case_analysis 0 $pins
  puts "[llength $pins] partition pins held at 0 in the functional mode"
}
