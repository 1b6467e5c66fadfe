# Routed netlists and parasitics of one level, or of the top with its partitions flat, at one corner

source $::env(FLOW_DIR)/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set partition rxdsp_lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# A missing input stops the check: it never passes on what it could not read.
proc need {path} {
  if {![file readable $path]} { error "missing input $path" }
  return $path
}

# views
# The partition is read as its netlist, so its views are left out.
read_lef -tech $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
foreach lib $cell_libs { read_liberty $lib }
if {$level ne $partition} {
  read_lef -library [need $::env(TPRAM_VIEWS)/tpram_64x64.lef]
  read_lef -library [need $platform/lef/fakeram7_256x32.lef]
  read_liberty [need $::env(TPRAM_VIEWS)/tpram_64x64.lib]
  read_liberty [need $platform/lib/NLDM/fakeram7_256x32.lib]
}

# netlists, the partition's first
read_verilog [need $::env(PARTITION_NETLIST)]
if {$level ne $partition} { read_verilog [need $::env(TOP_NETLIST)] }
link_design -hier $level

# Parasitics, each partition under its instance, are read before the constraints, whose port
# budgets follow the clock arrivals, and again after them, which time a set_load only then.
proc read_parasitics {} {
  global level partition lanes
  if {$level eq $partition} {
    read_spef [need $::env(PARTITION_PARASITICS)]
  } else {
    read_spef [need $::env(TOP_PARASITICS)]
    foreach lane $lanes { read_spef -path $lane [need $::env(PARTITION_PARASITICS)] }
  }
}
read_parasitics

# constraints of the level in one mode, clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc [need $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# The partitions' crossings are bounded inside each one, so they are read under every
# instance. In shift mode one clock drives every tree and there is no crossing. A small
# bad input names its own file.
set crossings [expr {[info exists ::env(CROSSINGS_SDC)] ? $::env(CROSSINGS_SDC) : "constraints/$partition.crossings.sdc"}]
if {$level ne $partition && $mode eq "func"} {
  foreach lane $lanes {
    current_instance $lane
    source [need $crossings]
    current_instance
  }
}

read_parasitics
