# rxdsp_lane settings

# core outline
# With the coefficient and buffer words behind clock gates, synthesis gives 36,980 cells of
# 5,417 um2. At 58% that needs 9,340 um2, a square of 96.65 um: 358 rows of 0.27 um by
# 1,790 sites of 0.054 um, 58.0% full. The 1.0 outline (99.9 um) fell to 54.3%, out of the
# band below.
set core_rows 358
set core_sites 1790
set core_margin 1.08
set target_utilization 0.58
# The outline stays fixed under the top while the RTL settles; past two points off the
# target it is derived again.
set utilization_tolerance 0.02

# pins, west to east on each edge, spread over the edge less 2 um at each corner
set lane_width [expr {$core_sites * 0.054 + 2 * $core_margin}]
set pin_segments(south) [list [list 2.0 [expr {$lane_width - 2.0}] {
  lane_clk sample sample_odd pe trim_valid trim_index trim_value}]]
set pin_segments(north) [list [list 2.0 [expr {$lane_width - 2.0}] {
  lane_rst_n core_clk core_rst_n dec_data dec_valid err_data err_valid
  coef_data coef_valid coef_ready status_slip status_reload status_running
  recenter scan_clk scan_mode scan_en scan_in scan_out}]]
set pin_layer(south) M5
set pin_layer(north) M5

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# taps
set tap_distance 25
set macro_halo 2.0

# power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
set supply_pin_layer M6
set strap(M5) {0.120 0.072 2.16 1.08}
set strap(M6) {0.288 0.096 4.32 1.50}
set upper_connects {}

# scan
set scan_chains 16
set scan_chain_limit 1000
set async_inputs {lane_rst_n core_rst_n}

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
set clock_max_skew 40
# Leaves drive up to 48 register clock pins, where the tree builder fills them to about 30
# by itself: the ungated leaves fall from 145 to 101, the tree buffers' internal power from
# 1.14 to 0.82 mW and the lane's from 22.976 to 22.596 mW (repairs-2).
set clock_cluster_size 48
set clock_balance_step 25
# The output registers of pe and the trims hang a level above the leaves that the gated
# flops share, which keeps their clock near its release 1.0 arrival and inside sign-off's
# 47 ps of the mean. The sample capture flops stay on the tree, because an earlier capture
# clock comes off the sample setup margin.
set early_outputs {pe* trim_valid trim_index* trim_value*}
set early_output_lead 25
set early_output_reach 40
set early_output_trials 8
set early_output_buffers {BUFx12_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R {BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_L}}

# timing repair
# With the core tree off the balance chain, placement and repair around the new trees left an
# FFE path 9 ps short of release 1.1 (insertion-1, run A): setup is repaired 15 ps past zero.
set setup_margin 15
set slew_margin 15
# The scan clock's way from its pin to the root muxes and partitions is no tree in the
# functional mode, so only a length limit gets it buffered.
set max_wire_length 60
# Sign-off's extraction reads hold about 6 ps below the flow's, and flat timing at the top
# 4 to 6 ps below that, so hold is repaired to 12 ps.
set hold_margin 12

# global routing capacity held back for the detailed router
set layer_adjustments {M2-M6 0.25}

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# budgets at the top
# pe and the trims are repaired to the constraint's own budget: an output delay of 470 ps
# from lane_clk at the partition pin (constraints/rxdsp_lane.interfaces.sdc), so 443 ps after
# the 28 ps of uncertainty. The flow sets no target of its own on them (pin_arrivals).
set pin_clock lane_clk
