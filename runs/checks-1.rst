checks-1: the project's own checks on the routed levels
=======================================================

The checks of ``flow/checks.mk`` and ``scripts/check_vt_share.py``, run one by
one on the layouts of route-lane-2 and route-top-2, at SS and FF.

======================  ===============================  ==========================
Check                   Result                           Limit
======================  ===============================  ==========================
SLVT share              lane 7.3%, top 5.9%              at most 28%
pe latency              12 lane edges                    at most 14
lane Gray buses         spread 102 ps, path 245 ps (SS)  150 ps, 700 ps
top Gray buses, flat    8 of 24 over, worst 160 ps       150 ps
lane_clk tree           271 ps insertion, 38 ps skew     350 ps, 80 ps
core_clk tree, flat     478 ps insertion, 29 ps skew     600 ps, 100 ps
flat timing, func       setup -80 ps at SS (604 ends),   at least 0
                        -13 ps at FF, hold +20.8 ps
flat timing, shift      pass                             at least 0
four-state reset check  pass                             no unknown control output
======================  ===============================  ==========================

The clock figures of ``core_clk`` are from the flat timing of route-top-2.
``scripts/check_clocks.tcl`` itself reads a skew of 231.7 ps, because it
counts the lanes' ``lane_clk`` registers under ``core_clk``: the timer
follows the clock through the root muxes whatever their select, and the
script has no filter on each clock pin's own clocks yet. Its verdict is
therefore a miss of the script, listed in ``signoff/pending``.

All 604 failing flat setup ends are the lanes' falling-edge sample capture
flops. At the top each sample passes the top's port buffer and two hold
buffers (58 ps) before the partition's own buffer, while the partition takes
the top's 380 ps budget unchanged and keeps only 6.5 ps for itself. The
partition's sample budget has to be tightened (about 420 ps) and the cause of
the hold buffers found.

All eight Gray misses are pointers launched on the core side (record read,
coefficient write), whose paths are 320 ps against 140 ps for the lane-side
ones, because shift-mode hold repair in the lane pads them.
