# Lane partition, hardened once and placed four times in rxdsp
include = "signoff/rxdsp_lane.limits.toml"
design = "designs/rxdsp_lane.json"

[files]
synth = "build/rxdsp_lane/synth/synth.v"
def = "build/rxdsp_lane/6_final.def"
gds = "build/rxdsp_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_lane.func.sdc", "constraints/rxdsp_lane.func.top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_lane.shift.sdc"]

# drivers and loads of every port, and the scan shift budgets
# Inputs reach the falling-edge flops at the head of each chain half a period after the
# rising edge, so they are given 4 ns outside.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

# partition budgets, derived from the top's in the plan
# The lane interfaces count from lane_clk at the partition pin, as the top's count from
# the block pin.
[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 0.42]
against = "pin"

[[timing.port]]
name = "pe*"
modes = ["func"]
output_ns = [0.0, 0.47]
against = "pin"

[[timing.port]]
name = "trim_*"
modes = ["func"]
output_ns = [0.0, 0.47]
against = "pin"

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "coef_ready"
modes = ["func"]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "coef_data*"
modes = ["func"]
input_ns = [0.0, 0.613]

[[timing.port]]
name = "coef_valid"
modes = ["func"]
input_ns = [0.0, 0.613]

[[timing.port]]
name = "recenter"
modes = ["func"]
input_ns = [0.0, 0.613]

# The SRAMs belong to the top's RTL, which the bench compiles around the lane.
[[macro]]
name = "tpram_64x64"
lef = "views/tpram_64x64/tpram_64x64.lef"
lib = { typical = "views/tpram_64x64/tpram_64x64.lib" }
model = ["views/tpram_64x64/tpram_64x64.v"]

[[macro]]
name = "fakeram7_256x32"

# crossings between lane_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray_q*", "*read_gray_q*"]
reason = "Gray pointers of the decision, error-record and coefficient buffers, one bit changing per step, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["*_request_q*", "*_hold_q*"]
reason = "reset and restart handshake between the two sides of each buffer, single-bit levels through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["*overflow_q*"]
reason = "overflow flag of the lane side, a level that the core side synchronizes"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the chains run from buffer words and other registers to scan_out; they carry data only in shift mode, on scan_clk alone, and scan_out is not read in this mode"

[[crossing]]
scheme = "qualified"
from = ["*storage_q*"]
reason = "buffer words, read only after the synchronized write pointer shows them, two or more cycles after they were written"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Release 1.2 goals: workload power at most 2% over 1.1.2's 22.43 mW, the drop kept, and
# setup and hold margin in every mode and corner
[[goal]]
figure = "power_mw"
max = 22.9

[[goal]]
figure = "ir_drop_pct"
max = 0.5

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# clock gate faults that change no output, caught by the unit testbenches' edge counts
[[fault]]
patch = "tests/cases/faults/coef_gate_open.patch"
command = "make lane-tests"
says = "coefficient gate 0 (index 0) passed 1 edges, expected 0"

[[fault]]
patch = "tests/cases/faults/threshold_gate_open.patch"
command = "make lane-tests"
says = "threshold gate passed 1 edges, expected 0"

[[fault]]
patch = "tests/cases/faults/gate_reset_inverted.patch"
command = "make lane-tests"
says = "coefficient gate 0 (index 0) passed 0 edges, expected 1"

[[fault]]
patch = "tests/cases/faults/word_gate_no_pointer.patch"
command = "make lane-tests"
says = "decision word 1 gate passed 1 edges, expected 0"

[[fault]]
patch = "tests/cases/faults/word_gate_reset_high.patch"
command = "make lane-tests"
says = "decision word 0 gate passed 1 edges, expected 0"

[[fault]]
patch = "tests/cases/faults/word_gate_test_high.patch"
command = "make lane-tests"
says = "decision word 0 gate passed 1 edges, expected 0"

[[fault]]
patch = "tests/cases/faults/threshold_load_no_reset.patch"
command = "make lane-tests"
says = "clock gate mismatches"

[[fault]]
patch = "tests/cases/faults/threshold_load_no_level.patch"
command = "make lane-tests"
says = "clock gate mismatches"
