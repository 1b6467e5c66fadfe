# Floorplan: outline, pins, macros, taps and power grid

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).cfg.tcl
set_thread_count $threads

read_views $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins
# Every edge is a list of segments {x0 x1 names}; the pins of a segment are spread evenly
# between x0 and x1 in the order given, bus bits in index order.
proc bus_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
    for {set i $first} {$i <= $last} {incr i} { lappend bits "$base\[$i\]" }
  } else {
    for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
      lappend bits "$name\[$i\]"
    }
  }
  foreach bit $bits {
    if {[$block findBTerm $bit] eq "NULL"} { error "no port named $bit" }
  }
  if {![llength $bits]} { error "no port named $name" }
  return $bits
}

set track_offset 0.012
set track_pitch 0.048
file mkdir $::env(BUILD_DIR)/pins
set placed_pins {}
foreach edge {south north} {
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set order [open $::env(BUILD_DIR)/pins/$::env(DESIGN).$edge.txt w]
  foreach segment $pin_segments($edge) {
    lassign $segment x0 x1 names
    set bits {}
    foreach name $names { lappend bits {*}[bus_bits $name] }
    set count [llength $bits]
    set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
    set i 0
    foreach bit $bits {
      set x [expr {$count > 1 ? $x0 + $i * $step : ($x0 + $x1) / 2.0}]
      set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
      place_pin -pin_name $bit -layer $pin_layer($edge) -location [list $x $y] \
        -pin_size {0.024 0.240} -force_to_die_boundary
      puts $order [format "%-24s %s %9.3f" $bit $pin_layer($edge) $x]
      lappend placed_pins $bit
      incr i
    }
  }
  close $order
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# partitions and SRAMs
if {[info exists partition]} {
  source $::env(FLOW_DIR)/macros.tcl
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer [lsort [array names strap]] {
  lassign $strap($layer) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {lower upper cut_pitch} $upper_connects {
  set pitch_option [expr {$cut_pitch ne "" ? [list -cut_pitch $cut_pitch] : {}}]
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$pitch_option
}

# SRAM supply pins on M4 meet the M5 straps; partition pins on M6 meet the M7 straps.
set sram_masters {}
set partition_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  if {[info exists partition] && [$master getName] eq $partition} {
    lappend partition_masters [$master getName]
  } else {
    lappend sram_masters [$master getName]
  }
}
if {[llength $sram_masters]} {
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid srams -layers {M4 M5}
}
if {[llength $partition_masters]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}
pdngen

# assumed bumps
# A bump sits on each crossing of a net's M8 and M9 strap centres that falls on its bump
# lattice, every bump_pitch from the core's corner plus the net's bump offset. The straps
# between carry no bump. Sign-off feeds a bump as five points along the M9 strap, 4 um
# apart, the width of a 16 um pad.
if {[info exists bump_pitch]} {
  proc on_bump_lattice {net centre} {
    set phase [expr {fmod($centre - $::core_margin - [dict get $::bump_offset $net], $::bump_pitch)}]
    return [expr {min(abs($phase), $::bump_pitch - abs($phase)) < 0.01}]
  }
  set bumps [open $::env(BUILD_DIR)/bumps.toml w]
  puts $bumps "\[power\]"
  foreach net {VDD VSS} {
    set columns {}
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} { continue }
        set layer [[$wire getTechLayer] getName]
        set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        if {$layer eq "M9" && [on_bump_lattice $net $x]} { lappend columns $x }
        if {$layer eq "M8" && [on_bump_lattice $net $y]} { lappend rows $y }
      }
    }
    set points {}
    foreach x [lsort -real -unique $columns] {
      foreach y [lsort -real -unique $rows] {
        foreach step {-8 -4 0 4 8} {
          set point_y [expr {$y + $step}]
          if {$point_y > 0 && $point_y < $die_height} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
          }
        }
      }
    }
    puts $bumps "sources.$net = \[[join $points {, }]\]"
  }
  close $bumps
}

# floorplan figures
# Utilization counts everything placed over the core: cells, SRAMs and partitions.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $::env(BUILD_DIR)/2_floorplan.rpt w]
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "cells [llength [$block getInsts]]"
puts $report "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $report

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
