# Top level: four lane partitions, the shared engines and twelve SRAMs
include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp.bumps.toml"]
design = "designs/rxdsp.json"

# the partition's views; -D lane_views=... points an early run at others
[vars]
lane_views = "build/rxdsp_lane/views"

[files]
synth = "build/rxdsp/synth/synth.v"
def = "build/rxdsp/6_final.def"
gds = "build/rxdsp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp.shift.sdc"]

# drivers and loads of every port, and the scan shift budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The trims go to the same AFE on the same clock as the phase error, so they take its
# budget. No register of the top's own is on a lane clock, so the mean arrival there is
# the pin's, and the budget counts from the pin as the phase error's does.
[[timing.port]]
name = "lane*_trim_*"
modes = ["func"]
output_ns = [0.0, 0.42]

[[macro]]
name = "rxdsp_lane"
lef = "$lane_views/rxdsp_lane.lef"
gds = "build/rxdsp_lane/6_final.gds"
lib = { slow = "$lane_views/rxdsp_lane.SS.lib", typical = "$lane_views/rxdsp_lane.TT.lib", fast = "$lane_views/rxdsp_lane.FF.lib" }

[[macro]]
name = "tpram_64x64"
lef = "views/tpram_64x64/tpram_64x64.lef"
lib = { typical = "views/tpram_64x64/tpram_64x64.lib" }
model = ["views/tpram_64x64/tpram_64x64.v"]

[[macro]]
name = "fakeram7_256x32"

# crossings at this level; those inside a partition are judged there
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes = ["func"]
reason = "the reset pins pass straight to the partitions, which synchronize each in its own domain; the partition's sign-off judges those synchronizers"

[[crossing]]
scheme = "other"
from = ["u_lane*.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "the partitions' chains pass straight to the block's scan outputs; they carry data only in shift mode, on scan_clk alone, and scan_out is not read in this mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous core reset pin, into the top's own reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs are held static while scan_en is 0"

[[crossing]]
scheme = "static"
from = ["lane*_sample*", "lane*_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "functional inputs are held steady by the tester while the chains shift"

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the top's scan outputs low"

# Release 1.2 goals: block power at most 2% over 1.1.2's 166.73 mW, the worse rail's drop
# with margin under the top's 2.5% share, and setup and hold margin in every mode and corner
[[goal]]
figure = "power_mw"
max = 170

[[goal]]
figure = "ir_drop_pct"
max = 2.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Stuck coefficient write enables, one lane each. A stuck-at-1 enable writes the lane's
# last update again after a reset, which the histogram run's reset checks catch. An
# offset that never takes an update fails the datapath run.
[[fault]]
patch = "tests/cases/faults/offset49_stuck1_lane0.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/offset49_stuck1_lane1.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/offset49_stuck1_lane2.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/offset49_stuck1_lane3.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/offset49_stuck0_lane0.patch"
fails = "bench:run/test=datapath"

[[fault]]
patch = "tests/cases/faults/offset49_stuck0_lane1.patch"
fails = "bench:run/test=datapath"

[[fault]]
patch = "tests/cases/faults/offset49_stuck0_lane2.patch"
fails = "bench:run/test=datapath"

[[fault]]
patch = "tests/cases/faults/offset49_stuck0_lane3.patch"
fails = "bench:run/test=datapath"

[[fault]]
patch = "tests/cases/faults/skew21_stuck1_lane0.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/skews_stuck1_lane0.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/skews_stuck1_lane1.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/skews_stuck1_lane2.patch"
fails = "bench:run/test=histogram,reset_records"

[[fault]]
patch = "tests/cases/faults/skews_stuck1_lane3.patch"
fails = "bench:run/test=histogram,reset_records"

# The top's own eight chains end in a lockup latch on the last flop's clock, which holds
# scan_out[64..71] into the low phase of scan_clk. The block's flat mean arrival, which
# the chain ports count from, is set by the partitions' registers.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "terminal lockup latches of the top's scan chains, transparent while scan_clk is low; no functional path is timed through them in the functional mode beyond the 700 ps bound of the static scan outputs"
