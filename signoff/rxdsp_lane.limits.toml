# Lane partition (rxdsp_lane), placed four times in rxdsp
kind = "block"
kit = "asap7"
cells = 58000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5

[[goal]]
figure = "bench_pe_latency_cycles"
max = 14

# Outline: 58% starting utilization, square, derived again for the gated lane (98.82 um)
[[goal]]
figure = "die_area_um2"
max = 9766
