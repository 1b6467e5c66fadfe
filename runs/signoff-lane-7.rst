signoff-lane-7: the lane of route-4, SIGNOFF PASS with the record written
=========================================================================

The whole run of ``rxdsp_lane`` (``signoff run signoff/rxdsp_lane.toml -j 8
--record``, 15 minutes) on commit ``0bb2b02``, after the second capture
delay buffer was taken back::

    PASS  clocks       13 of 13 items passed, 353 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals signoff-lane-5's (setup +6.4 ps, hold +13.3 ps, power
27.08 mW, wire 208,280 um, 37,556 cells from synthesis), so the record in
``runs/signoff.csv`` is unchanged: the rebuild reproduces the signed-off
layout. The bench of this run was that of commit ``0bb2b02``; the adapt
run's check changed after it (commit ``e6ce2d3``), so signoff-lane-8 runs
the lane again, judged against the record.
