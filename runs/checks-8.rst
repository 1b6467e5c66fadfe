checks-8: the release 1.2 targets in the clock and timing checks
=================================================================

Release 1.2 rebuilds the clock trees, and its targets are tighter than the
specification's limits. We added them to the project's own checks as
columns of their own, next to the limits, which stay as they were. A limit
miss fails the check as before. A target miss fails it too, unless
``signoff/pending`` holds a row for that target, in which case the figure
reads OPEN and the check passes. A missing pending list, or a target row
without its figure, stops the check with an error.

The rows are the project's own, so their keys carry no colon and sign-off
skips them (``signoff run --only lock`` passes at both levels with them).
A key is ``LEVEL.CHECK.ITEM``, only ``*`` is special, and the reason opens
with the figure in ps::

    rxdsp.clocks.core_clk.insertion          546.2 ps at SS against the 450 ps target ...
    rxdsp.clocks.u_lane*/core_clk.insertion  288.2 ps at SS against the 200 ps target ...
    rxdsp.timing.func.SS.output              52.6 ps at SS against the 70 ps target ...

A row under which every matching target of the run is met fails the check,
so that it is removed once the target is met, as sign-off does with its own
rows. On a miss without a row, the report prints the key and figure that
the row needs.

Targets
-------

=====================================  =============  ==========  =====================
Figure                                 Limit          Target      Judged
=====================================  =============  ==========  =====================
``core_clk`` insertion, flat           600 ps         450 ps      SS, top
``core_clk`` tree from partition pin   none           200 ps      SS, both levels
``core_clk`` skew, flat                100 ps         100 ps      SS, top
``lane_clk`` insertion / skew          350 / 80 ps    350 / 80    SS, both levels
setup / hold slack                     0              +10 / +5    every mode and corner
flat ``pe`` and trims from the pin     0              +70 ps      SS, top, func
=====================================  =============  ==========  =====================

At FF the clock report shows the figures against the limits alone, with
``-`` in the target columns. The partition's core tree is a new row at the
top, one for each lane, counted from the ``u_laneN/core_clk`` pin to the
latest core register below it, as the lane rows count from ``lane_clk``. The
lane's own report judges its ``core_clk`` row, which starts at the same pin,
against the same 200 ps. The ``pe`` margin is the ``output setup`` row of
the lane interfaces in flat timing, the figure that insertion-1 followed.

The Gray buses (150 ps spread, 700 ps path, from ``flow/checks.mk``) and the
SLVT share (28%, the default of ``scripts/check_vt_share.py``) already hold
exactly the release figures, so they were left as they are.

Power, drop, setup and hold are sign-off's figures, so they are ``[[goal]]``
entries of ``signoff/rxdsp_lane.toml`` and ``signoff/rxdsp.toml``:
``power_mw`` at most 22.9 and 170 mW, ``ir_drop_pct`` at most 0.5% and 2.0%
(the worse rail), ``setup_slack_ns`` at least 0.010 and ``hold_slack_ns`` at
least 0.005. ``signoff validate`` passes on both files. Release 1.1.2's
reports read 22.43 and 166.73 mW, 0.17% and 0.93%, +21.8 and +42.4 ps setup
and +12.0 and +6.7 ps hold, so every goal holds on them. The goals check
itself was not run, since this build holds no layout database.

What was run
------------

``make check-clocks`` and ``make flat-timing`` (both modes, SS and FF,
``CHECK_THREADS=4``) on the routed netlists and parasitics of release 1.1.2,
which are the layouts of 1.1. They ran first with the pending list empty,
then again (``flat-timing`` with ``CHECK_MODES=func``) with the four rows
above. The first pass of the clock check took 64 s and flat timing 92 s.
The before column is the earlier scripts' output on the same inputs: the
reports of release 1.1.2 that the build held, and for the three failing
reports a rerun of the scripts as they stood at ``d60d94f``.

With the empty list, the clock check fails at SS at both levels::

    core_clk             4569     546.2    600    450    38.7    100    100  TARGET u_hist.g_bank[3]...
    u_lane1/core_clk      328     287.4      -    200     7.6      -      -  TARGET u_lane1/u_coef_fifo...
    u_lane3/core_clk      328     288.2      -    200     7.6      -      -  TARGET u_lane3/u_coef_fifo...
    missed target, to stand open it needs a row in signoff/pending: rxdsp.clocks.core_clk.insertion  546.2 ps against 450, with its cause
    10 trees, 0 over a limit, 5 over a target, 0 open

and the lane alone reads ``core_clk 328 285.6 - 200 ... TARGET``. Flat
timing fails only at the top in the functional mode at SS::

    output   setup      0.0526        92     0.0700  TARGET  lane3_pe[4]
    flat_timing: rxdsp func SS: 0 failing endpoints, 1 targets missed, 0 open

The rows of ``runs/runs.csv`` give the worst flat setup and hold of each
level over both modes and corners. With the rows in ``signoff/pending``,
every session passes, and the same
lines read OPEN (``10 trees, 0 over a limit, 0 over a target, 5 open`` at
the top).

=================================  =====================  ==============================
Figure (SS unless named)           Before                 After
=================================  =====================  ==============================
flat ``core_clk`` insertion        546.2 ps, pass (600)   546.2 ps, TARGET (450), OPEN
                                                          with its row
partition core tree from its pin   no row                 286.7 to 288.2 ps, TARGET
                                                          (200), OPEN with its row
lane's ``core_clk``, lane alone    285.6 ps, no limit     285.6 ps, TARGET, OPEN
``core_clk`` skew, flat            38.7 ps, pass          38.7 ps, pass (100)
``lane_clk`` insertion / skew      304.9 / 50.7, pass     304.9 / 50.7, pass (350 / 80)
flat setup, both modes             +20.9 ps, pass         +20.9 ps, pass (+10)
flat hold, both modes              +11.9 ps (FF), pass    +11.9 ps (FF), pass (+5)
flat ``pe`` and trims              +52.6 ps, pass         +52.6 ps, TARGET (+70), OPEN
                                                          with its row
exit, pending list empty           0                      1 (clocks at SS, both levels;
                                                          timing, top func SS)
exit, with the four rows           0                      0
=================================  =====================  ==============================

Bad cases
---------

``tests/cases/targets`` holds a small lane, with its core register twelve
buffers below its ``core_clk`` pin, and a small top of four such lanes
below a six-buffer trunk. Their own constraints set the interface delays so
that each timing target misses by a few ps. Each case below runs in a
second. All 14 pass, run one by one as ``make case-targets-NAME``, the
targets that ``make check-cases`` runs:

====================  ============================================  ==========================
Case                  Input                                         Result
====================  ============================================  ==========================
core-insertion        top, 546.6 ps flat, tree rows pending         fails, TARGET
core-tree             top, 319.2 ps trees, insertion row pending    fails, TARGET on four rows
core-skew             top with a register at the root, all rows     fails, MISS (limit)
lane-core-tree        lane alone, 272.2 ps                          fails, TARGET
lane-clock            the clock check's own late lane, a row        fails, MISS (limit)
clocks-open           top, every row                                passes, 5 OPEN
setup                 lane, +4.6 ps                                 fails, TARGET
hold                  lane, +2.0 ps                                 fails, TARGET
pe                    top, +39.6 ps at ``lane0_pe[0]``              fails, TARGET
setup-open            lane, +4.6 ps with its row                    passes, OPEN
pe-open               top, +39.6 ps with its row                    passes, OPEN
pending-missing       no pending list                               error
pending-unparsable    a row without its figure                      error
pending-stale         a row for the met ``lane_clk`` insertion      fails
====================  ============================================  ==========================

``make check-tests`` now runs each check's older bad input with an empty
pending list, so that the project's rows play no part there. It still
gives every check failing its bad input, and the two SLVT cases still fail
as they must.

Not checked
-----------

- The rest of ``make check-cases`` was not run. The floorplan cases need
  the placed DEF files, which this build does not hold, and the simulation
  cases change nothing here.
- A row's figure is read but not compared with the measured one. A row
  therefore still opens a miss that has grown worse, and only the report's
  own figure shows it.
- The skew targets and the ``lane_clk`` targets equal their limits, so a
  row cannot open them. The core-skew and lane-clock cases show that.
- Shift mode has no clock rows, as before. Its setup and hold are held to
  the targets by flat timing.
