# rxdsp settings

# core outline
# Placed at synthesis: four partitions of 98.82 um square (39,062 um2), eight 256x32
# SRAMs (2,809 um2), four 64x64 SRAMs (1,120 um2) and about 13,600 cells of our own
# (1,912 um2), 44,903 um2 in all. At 52% that needs 86,352 um2; at 10:3 that is 536.5 by
# 161.0 um, so 596 rows by 9,936 sites, 536.54 by 160.92 um. The 1.0 outline followed from
# partitions of 102.06 um.
set core_rows 596
set core_sites 9936
set core_margin 1.08
set target_utilization 0.52
set utilization_tolerance 0.02

# partitions along the south edge, west to east by the lane that each one serves
# Channels of 11.772 um keep every partition on a 0.432 um step (sites, M3 and M5 tracks).
set partition rxdsp_lane
set partition_size 98.82
set partition_step 110.592
set partition_x 54.864
# Eight rows (2.16 um) stay free under the partitions, below their 2 um keep-out, for the
# buffers of the ports that pass straight up to them. With the partitions only 2.16 um up,
# the keep-out left no row there, and the buffers crowded the partitions' corners until
# the router could not finish.
set partition_y 5.40
set channel_max 12.0

# SRAMs in the north strip, flush with the core's top edge
set macro_halo 2.0
set macro_orientations {N FN}
set engine_gap 24.0

# pins, west to east
# Each lane's pins take the same places as the partition's own, straight below them, and
# the decision bus and core clock leave through the channel mouths.
proc lane_x {lane} { return [expr {$::partition_x + $lane * $::partition_step}] }
proc channel_mouth {lane} {
  set west [expr {[lane_x $lane] + $::partition_size + 1.0}]
  return [list $west [expr {[lane_x [expr {$lane + 1}]] - 1.0}]]
}
set pin_segments(south) {}
foreach lane {0 1 2 3} {
  lappend pin_segments(south) [list [expr {[lane_x $lane] + 2.0}] [expr {[lane_x $lane] + $partition_size - 2.0}] \
    [list lane${lane}_clk lane${lane}_sample lane${lane}_sample_odd lane${lane}_pe \
          lane${lane}_trim_valid lane${lane}_trim_index lane${lane}_trim_value]]
  if {$lane < 3} {
    lappend pin_segments(south) [list {*}[channel_mouth $lane] [lindex {
      {dec_data[0:66]} {dec_data[67:99] core_clk dec_data[100:133]} {dec_data[134:199] dec_valid}} $lane]]
  }
}
set die_width [expr {$core_sites * 0.054 + 2 * $core_margin}]
# Each lane's reset and the ends of its 16 chains sit above that lane, so the chains that
# pass through from the partitions stay short; with every scan pin at the east end, lane 0's
# chains crossed 300 um and missed their 700 ps bound in the functional mode. The
# configuration streams, the core reset, the scan controls and the top's own chains take the
# middle, above the shared engines.
set lane_pin_width 40.0
proc lane_centre {lane} { return [expr {[lane_x $lane] + $::partition_size / 2.0}] }
set pin_segments(north) {}
foreach lane {0 1 2 3} {
  set first [expr {16 * $lane}]
  set last [expr {$first + 15}]
  set centre [lane_centre $lane]
  lappend pin_segments(north) [list [expr {$centre - $lane_pin_width / 2.0}] [expr {$centre + $lane_pin_width / 2.0}] \
    [list lane${lane}_rst_n "scan_in\[$first:$last\]" "scan_out\[$first:$last\]"]]
  if {$lane == 1} {
    lappend pin_segments(north) [list [expr {$centre + $lane_pin_width / 2.0 + 2.0}] \
      [expr {[lane_centre 2] - $lane_pin_width / 2.0 - 2.0}] {
      cfg_in_data cfg_in_valid cfg_in_ready cfg_out_data cfg_out_valid cfg_out_ready
      core_rst_n scan_clk scan_mode scan_en {scan_in[64:71]} {scan_out[64:71]}}]
  }
}
set pin_layer(south) M5
set pin_layer(north) M5

# routing, over the partitions too
set signal_layers M2-M7
set clock_layers M4-M7

# taps
set tap_distance 25

# power grid
# M1 and M2 rails and M5 and M6 straps as in the partition, M7 straps down to the partitions'
# M6 pins, and M8 and M9 meshes under assumed bumps every 40 um. The cut pitches keep the
# V6 and V8 arrays apart as the rule deck wants.
set supply_pin_layer M9
set strap(M5) {0.120 0.072 2.16 1.08}
set strap(M6) {0.288 0.096 4.32 1.50}

# The drop check draws each partition's current at the middle of its M6 pins, so the M7
# pitch divides the partition step and a VSS and VDD pair stands astride every partition's
# middle. With the pairs 5.4 um off the middle, the M6 pins' run to them was most of the
# top's drop. A twelfth of the step is 9.216 um, 144 M7 tracks.
set m7_pitch [expr {$partition_step / 12}]
set m7_offset [expr {fmod($partition_x + $partition_size / 2 - $core_margin - 0.4, $m7_pitch)}]
set strap(M7) [list 0.544 0.256 $m7_pitch $m7_offset]

# M8 and M9 carry nothing else: each net gets a 2 um strap every 8 um, the widest that the
# deck allows (M8.W.5, M9.W.5) at the LEF's 1 um wide-metal spacing. The pitch divides the
# bump pitch and sets the two nets 4 um apart, so every bump site lies on a strap of its net.
set strap(M8) {2.000 2.000 8.0 2.0}
set strap(M9) {2.000 2.000 8.0 2.0}
set upper_connects {M6 M7 0.078 M7 M8 {} M8 M9 0.114}
set bump_pitch 40.0
set bump_offset {VSS 10.0 VDD 30.0}

# scan: the partitions' chains pass straight through on scan_in[63:0]
set scan_chains 8
set scan_first_chain 64
# The top's own registers take scan_clk some 350 ps before the partitions', whose mean sets
# the chain ports' budgets in flat shift timing. A lockup latch at the end of each of the
# top's chains holds its output into the low phase, where a pad would have cost the
# functional bound on those ports.
set scan_output_lockups 1
set scan_chain_limit 1000
set async_inputs {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}

# placement
set place_density 0.70
# scan enable trees, sized for the flow's slew margin under sign-off's extraction
set scan_enable_ports {scan_en}
set scan_enable_fanout 24
set scan_enable_buffer BUFx6f_ASAP7_75t_R

# clock trees
# BUFx12 in LVT drives the M5 trunks; the tree keeps well inside the skew limit, because
# sign-off also holds port registers near the mean arrival.
set clock_buffer BUFx12_ASAP7_75t_L
# The top's tree holds the partition pins early on purpose, by the lane view's own tree, and
# the builder keeps 50 ps of its skew limit back for what legalizing and routing add to such
# a tree. At 40 ps that left it nothing to balance with (release 1.1 log).
set clock_max_skew 60
set clock_balance_step 25
# The partitions' scan_clk pins are fed from the root mux, off the balanced tree, by a
# trunk and branches with buffers at most 60 um apart.
set partition_root_pins {scan_clk}
set root_pin_step 60
# Without the lane's balance chain in its functional core tree, the top's own registers take
# scan_clk some 350 ps before the partitions' registers. They are balanced in shift mode on a
# root mux of their own, and the partitions' pins keep a copy of it.
set partition_root_mux 1

# timing repair
# With the top's tree following the shorter lane view, the functional bound of the static scan
# outputs lost 34 ps to the new placement and repair (insertion-1, run A): setup is repaired
# 20 ps past zero.
set setup_margin 20
set slew_margin 15
# The scan clock's way from its pin to the root muxes and partitions is no tree in the
# functional mode, so only a length limit gets it buffered.
set max_wire_length 60
# Sign-off's extraction reads hold a few ps below the flow's, and flat timing reads the top's
# chain inputs below that (+4.6 ps at FF in release-1-2 with a 5 ps margin): hold is repaired
# to 12 ps, as in the lane.
set hold_margin 12
# Hold repair pads the sample nets with two buffers each (58 ps at SS), although their hold
# slack is over 200 ps at both corners: a falling-edge flop takes them half a period after
# launch. Each buffer comes off the flat setup of the sample capture, which the partition's
# budget leaves only about 30 ps for at the top, so these nets are kept from it.
set hold_free_inputs {lane*_sample*}

# global routing capacity held back for the detailed router
set layer_adjustments {M2-M7 0.25}

# The partitions take scan_clk from behind the top's root mux, so their scan_clk pins see
# core_clk in the functional mode. Their views join both modes' arcs, and the shift arcs
# would be timed on core_clk there: the flow holds those pins at 0 in that mode.
set functional_quiet_pins {u_lane*/scan_clk}

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
