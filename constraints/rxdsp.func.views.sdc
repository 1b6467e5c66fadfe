# rxdsp functional mode, without port drivers (timing views)

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 941 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have typical views only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */tpram_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */tpram_64x64}]

# functional mode: every clock root selects its functional clock
set_case_analysis 0 [get_ports scan_mode]
# scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# the tester holds its shift clock low in this mode
set_case_analysis 0 [get_ports scan_clk]
# The partitions' scan_clk pins hang on the core tree behind the root mux, so they carry
# core_clk here. Inside, each partition's own muxes select core_clk and lane_clk while
# scan_mode is 0, which its Liberty view cannot say: the pins are held at 0, so that the
# view's shift arcs are not timed on core_clk.
set_case_analysis 0 [get_pins u_lane*/scan_clk]

# loads
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# functional interfaces
source constraints/rxdsp.interfaces.sdc

# asynchronous resets
# Every reset pin is asynchronous and only reaches the first stage of a reset synchronizer
# in its own domain, here or in a partition. Its input delay of 0 on that domain's clock
# only gives the timer a start for the path, so that the synchronizer counts as
# constrained; the bound below replaces the clock's setup requirement.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0 -clock lane${lane}_clk [get_ports lane${lane}_rst_n]
}
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n lane*_rst_n}]
# hold does not apply to an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n lane*_rst_n}]

# scan
# The chains are idle in this mode (scan_en is 0) and the scan pins are held static, so
# they are bounded like asynchronous pins, with a delay of 0 on core_clk as a start.
set_input_delay 0 -clock core_clk [get_ports scan_in*]
set_max_delay 700 -ignore_clock_latency -from [get_ports scan_in*]
# hold does not apply to a static pin
set_false_path -hold -from [get_ports scan_in*]
# scan outputs are static in this mode, bounded like the inputs
set_output_delay 0 -clock core_clk [get_ports scan_out*]
set_max_delay 700 -ignore_clock_latency -to [get_ports scan_out*]
# hold does not apply to a static pin
set_false_path -hold -to [get_ports scan_out*]
