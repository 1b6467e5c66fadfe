signoff-top-1: whole sign-off of the top
========================================

The first whole sign-off run of ``rxdsp``, on the layout of route-top-2 and the
lane of route-lane-2 (``signoff run signoff/rxdsp.toml -j 8``, 24 minutes).
Every timing and layout check passes, slack included, which route-top-1 had
failed by 414 ps::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          27 of 27 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.01356 hold_slack_ns=0.006663 clock_skew_ns=0.0296 router_violations=0
    SIGNOFF FAIL rxdsp (not signed off): 22 passed; failed: design, mutants, gatesim, crossings, power, ir, levels, record

The bench of the working tree, which was being changed at that time, did not
build on the netlists, so power and IR could not run in this run. Both were
run again from a clean checkout of the committed sources on the same layout,
and passed (77.7 mW, VSS 2.09 %, VDD 1.71 %, see route-top-2).

Failing items
-------------

==============================  ================================  =================================================
Item                            Figure                            Cause
==============================  ================================  =================================================
design: bench/inside            11 places                         The bench of the working tree reaches into
                                                                  ``dut.u_lane0``, a hardened block here.
gatesim, power, ir: run         bench does not build              The same references.
crossings: unlisted/func        60 crossings                      Each partition's last chain leaves its
                                                                  ``scan_out`` on ``lane_clk`` into a top
                                                                  ``scan_out`` timed on ``core_clk``; no entry.
crossings: reset/core_rst_n     8 partition pins                  The reset entry ends at the partitions'
                                                                  reset pins, which are no flip-flops.
crossings: static entry         matches nothing                   ``cfg_*`` inputs in the shift-mode entry are
                                                                  taken by an earlier entry.
mutants                         83.3 % caught (85 % required)     Bench strength, 5 survivors in the function.
levels: rxdsp_lane              lane run FAIL                     The lane's own run failed (signoff-lane-1), and
                                                                  ``rtl/top/rxdsp_lms.sv`` changed since.
record                          no row                            ``runs/signoff.csv`` has no row for the top.
==============================  ================================  =================================================

None of these belongs to the layout. The chain ends of the first crossings
item could be moved by the stitching, as in the lane.

Not checked
-----------

DRC ran on 191 of the 952 windows, as sign-off samples them at this size.
