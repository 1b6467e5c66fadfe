signoff-lane-1: whole sign-off of the lane
==========================================

The first whole sign-off run of ``rxdsp_lane``, on the layout of route-lane-2
(``signoff run signoff/rxdsp_lane.toml -j 8``, 23 minutes). Every layout,
timing and equivalence check passes. The run fails on the bench, power and
IR, crossings, mutants and the record::

    PASS  lvs          7 of 7 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=6568.4 ... setup_slack_ns=0.006478 hold_slack_ns=0.0133
    SIGNOFF FAIL rxdsp_lane (not signed off): 22 passed; failed: bench, mutants, crossings, power, ir, record

Failing items
-------------

==============================  ================================  =================================================
Item                            Figure                            Cause
==============================  ================================  =================================================
bench: clock/scan_clk           period null, 0.941 ns applied     The top's bench drives each partition's
                                                                  ``scan_clk`` pin from the core tree, so it
                                                                  toggles at the core rate; the configuration
                                                                  gives ``scan_clk`` no period for that.
power: period/scan_clk          0.941 ns against 10 ns            The same clock: the workload runs ``scan_clk``
                                                                  at 0.941 ns and the functional mode signs it
                                                                  off at 10 ns.
ir: run                         no power                          Follows from the power check.
crossings: qualified            15 chain ends                     Scan chains end on elastic buffer storage
                                                                  (``u_stream.u_decision.storage_q``) written on
                                                                  ``lane_clk``, while ``scan_out`` is timed on
                                                                  ``core_clk`` in the functional mode.
crossings: static entries       match nothing                     The entries for ``scan_in*`` and ``sample*``
                                                                  find no crossing that earlier entries left.
mutants                         63.3 % caught (85 % required)     Bench strength, 11 survivors.
record                          no row                            ``runs/signoff.csv`` has no row for the lane.
==============================  ================================  =================================================

None of these belongs to the layout. The bench, power, IR and crossings items
were taken up by the constraints and the configuration in signoff-lane-2.

Not checked
-----------

Power and IR of the lane were not measured, because the power check stopped on
the scan clock's period.
