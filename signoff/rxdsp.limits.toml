# Top level (rxdsp): four rxdsp_lane partitions, the shared engines and twelve SRAMs
kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The sample buses arrive with their forwarded lane clock, and the phase error
# returns to the CDR on that clock, so both count from the clock at the pin.
[[timing.port]]
name = "lane*_sample*"
modes = ["func"]
input_ns = [0.0, 0.38]
against = "pin"

[[timing.port]]
name = "lane*_pe*"
modes = ["func"]
output_ns = [0.0, 0.42]
against = "pin"

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.5

[power]
macro_mw = { "tpram_64x64" = 3.0, "fakeram7_256x32" = 2.0 }

# Sustained output of the workload run, and the deskew case that it must show
[[goal]]
figure = "bench_decision_bits_per_cycle"
min = 200

[[goal]]
figure = "bench_workload_cycles"
min = 40000

[[goal]]
figure = "bench_lane_skew_ns"
min = 55

[[goal]]
figure = "bench_slips"
max = 0

# Outline: 52% starting utilization of everything placed, at 10:3, derived again for the
# gated lane (538.704 x 163.08 um)
[[goal]]
figure = "die_area_um2"
max = 87852
