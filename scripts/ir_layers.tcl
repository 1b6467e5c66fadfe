# Static drop of one supply net of a routed level, dumped layer by layer for ir_path.py

set platform $::env(FLOW_HOME)/platforms/asap7
set net_name $::env(NET)
set out_dir $::env(OUT_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

proc need {path} {
  if {![file readable $path]} { error "missing input $path" }
  return $path
}

# layout
read_lef -tech [need $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} { read_lef -library [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef] }
foreach lef [split [string trim $::env(MACRO_LEFS)] { }] { read_lef -library [need $lef] }
read_def [need $::env(DEF)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# Sheet resistance (ohm per square) and cut resistance (ohm) of the kit, the figures of the
# sign-off's own IR run. The technology LEF states none, so they are set by hand.
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power
# Each instance takes its own figure from the power table, and each macro whose master is
# listed in MACRO_MW takes that many milliwatts on top.
set table [open [need $::env(POWER_TSV)]]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master - - - total
  set watts($name) $total
}
close $table
array set extra_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {}}]
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![info exists watts($name)]} { error "no power for $name" }
  set total $watts($name)
  if {[info exists extra_mw($master)]} { set total [expr {$total + $extra_mw($master) / 1000.0}] }
  if {$total > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $total
    incr powered
  }
}
puts "POWERED $powered"

# supply points
# Without a bump list the net is fed over its own pins. With one, the pins become plain
# wires and each bump point becomes a square pin the width of an M9 strap.
if {[info exists ::env(BUMPS)]} {
  set file [open [need $::env(BUMPS)]]
  set text [read $file]
  close $file
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $text -> listed]} { error "no sources.$net_name in $::env(BUMPS)" }
  set points [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $listed]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round(0.8 * $dbu)}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {- layer x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  puts "SOURCES $count"
}

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

# drop by layer
# The IR drop heat map keeps the worst node drop of each bin. Bins of 0.1 um hold one node
# each on every layer but M1 and M2, where they may hold the two ends of a rail segment.
set bin [expr {[info exists ::env(BIN)] ? $::env(BIN) : 0.1}]
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : {M1 M2 M3 M4 M5 M6 M7 M8 M9}}]
gui::set_heatmap IRDrop Net $net_name
gui::set_heatmap IRDrop GridX $bin
gui::set_heatmap IRDrop GridY $bin
foreach layer $layers {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out_dir/$net_name.$layer.csv
}
puts "LAYERS DONE"
