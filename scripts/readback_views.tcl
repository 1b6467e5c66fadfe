# Read back one hand-off timing view: boundary slacks of a level's netlist, or of its Liberty
# and LEF views in a one-instance netlist, at one corner and mode (SIDE = netlist or view)

source $::env(FLOW_DIR)/kit.tcl
set_thread_count $threads

set level $::env(LEVEL)
set out $::env(OUT)

# A missing input stops the readback: it never passes on what it could not read.
proc need {path} {
  if {![file readable $path]} { error "missing input $path" }
  return $path
}

# Worst setup and hold slack through each port, in the session's unit (ps)
proc port_slacks {file} {
  set csv [open $file w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $csv "[get_name $port],[get_property $port slack_max],[get_property $port slack_min]"
  }
  close $csv
}

if {$::env(SIDE) eq "netlist"} {
  read_views [lmap lef $::env(MACRO_LEFS) { need $lef }] [lmap lib $::env(MACRO_LIBS) { need $lib }]
  read_verilog [need $::env(NETLIST)]
  link_design $level
  # An empty PARASITICS times the netlist without wires, as for a block that is not placed.
  if {$::env(PARASITICS) ne ""} { read_spef [need $::env(PARASITICS)] }

  # Port delays count from the clock edge at the port, which is where a Liberty view's arcs
  # start. The SDC is therefore read before the trees are propagated, so that the
  # mean-arrival helper gives no reference pin, and the trees are propagated after it.
  read_sdc [need $::env(SDC_FILE)]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out.applied.sdc
  port_slacks $out.netlist.csv
  exit
}

# views
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
read_lef -library [need $::env(VIEW_LEF)]
foreach lib $cell_libs { read_liberty $lib }
read_liberty [need $::env(VIEW_LIB)]

# LEF pins against the Liberty view, bit by bit, before a netlist links to them
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "the LEF view has no macro $level" }
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {![llength [$mterm getMPins]]} { error "LEF pin [$mterm getName] has no shape" }
  lappend lef_pins [$mterm getName]
}
set lib_pins {}
set ports [[lindex [get_lib_cells */$level] 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {![$port is_bus]} {
    lappend lib_pins [get_name $port]
    continue
  }
  set bits [$port member_iterator]
  while {[$bits has_next]} { lappend lib_pins [get_name [$bits next]] }
  $bits finish
}
$ports finish
set missing [lsort [lmap name $lib_pins { expr {$name in $lef_pins ? [continue] : $name} }]]
set extra [lsort [lmap name $lef_pins { expr {$name in $lib_pins ? [continue] : $name} }]]
if {[llength $missing] || [llength $extra]} {
  error "LEF and Liberty pins differ: [llength $missing] only in Liberty ([lrange $missing 0 4]),\
    [llength $extra] only in LEF ([lrange $extra 0 4])"
}
puts "[llength $lef_pins] LEF pins match the Liberty view"

read_verilog [need $::env(SHELL_NETLIST)]
link_design ${level}_shell

read_sdc [need $::env(SHELL_SDC)]
port_slacks $out.view.csv
