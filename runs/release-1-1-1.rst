release-1-1-1: the 1.1 layouts signed off again with the faster bench, the survivors answered and the probes as fault entries==========================================================================================================================
=======================================================================================================================================================================================================================================================
Release 1.1.1 changes the bench, the sign-off configurations and the build's
sign-off targets, and nothing that a layout is built from. ``make signoff
RECORD=1`` ran as one command in a fresh clone of ``8c896b8`` with an empty
build folder on the 15-core machine, at the default eight threads for the
layout and 14 cores for the sign-off runs (``SIGNOFF_CORES``). It rebuilt
both levels from synthesis, ran the whole sign-off of the lane and then of
the top with ``--record``, the project's checks with their bad inputs, and
the release runs of both levels, and exited with status 0 after
179 minutes (10,716 s)::

    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS rxdsp_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, antenna, rebuilt

The first two lines are the whole runs, the last two the release runs, whose
record check passed against the renewed ``runs/signoff.csv`` (20 of 20
figures at each level).

The faults check is now applicable at both levels and passes: the lane's
eight clock gate faults in 66 s and the top's 13 stuck enable faults in
786 s (faults-1).

=========================================  ==================  =========
Step                                       Ends                Minutes
=========================================  ==================  =========
both levels from synthesis to GDS          02:59:43            9
lane, whole run                            03:28:38            29
top, whole run                             04:18:10            50
project checks                             04:24               6
lane, release run                          04:59:38            35
top, release run                           05:49:05            50
=========================================  ==================  =========

The top's whole run shared the machine for its first 25 minutes with a
faults run of the top at the lowest priority (``nice -n 19``, 4 cores), made
to see the 13 entries caught on the merged bench before the whole run reached
them. It caught all 13.

The layouts are those of 1.1
----------------------------

Every file that the layout stages produce came out equal to the build of
release-1-1. The DEF, the netlist and the SPEF of both levels are byte for
byte the same (``md5sum``), as are the layout pictures in ``doc/images``.
The GDS files differ only in the dates of their library and cell headers,
which the merge writes: KLayout's ``strmcmp`` reports no difference, and a
comparison of every GDS record with the dates of ``BGNLIB`` and ``BGNSTR``
left out found 6,711,844 (lane) and 19,161,990 (top) equal records.

What changed
------------

==================================  =========================================================
Change                              Record
==================================  =========================================================
bench: 6 to 10 event times a core   bench-time-1; the AFE launches at the lane edge,
cycle in place of 15                ``cfg_out_ready`` moves at the core edge, lanes 2 and 3
                                    run in antiphase to lanes 0 and 1
bench: threshold and reload checks  mutants-3; catch lane mutants 26 and 100 from the ports
offset reset check rewritten        faults-1; judged in the 186 cycles after a reset that the
                                    reload's stated pace leaves to the reset value
fault entries                       faults-1; 8 at the lane (``make lane-tests``), 13 at the
                                    top (``bench:run/test=histogram`` or ``datapath``)
unit bench: coefficient buffer      mutants-3; each side starts only after it has seen the
start check                         other side's hold low
CI                                  ci-3; the lane's faults check joins its function run
``make signoff``                    14 cores for sign-off, ``RECORD=1`` renews the record
locked limits                       the die-area goals are the 1.1 outlines
==================================  =========================================================

Before and after
----------------

The 1.1 figures are those of release-1-1, the 1.1.1 figures those of the
whole runs above.

=====================================  ==================  ==================
Figure                                 1.1                 1.1.1
=====================================  ==================  ==================
bench runs together, lane, whole run   57.4 s              36.3 s
bench runs together, top, whole run    62.3 s              34.8 s
bench runs, release runs, lane / top   53.0 s / 75.7 s     32.0 s / 45.0 s
lane mutants, all / control            96.7% / 90%         100% / 95%
lane survivors                         26, 100, 106        106
top mutants, all / control             100% / 95%          100% / 95%
top survivors                          96                  96
lane / top coverage, lines             100% / 99.52%       100% / 99.52%
lane / top coverage, branches          100% / 99.54%       100% / 99.54%
fault entries, lane / top              none                8 / 13, all caught
lane power, TT, workload               22.67 mW            22.43 mW
block power, TT, workload              167.69 mW           166.70 mW
workload run, simulated                41,724 ns           41,482 ns
=====================================  ==================  ==================

Every other figure of both levels' reports is the same as in release-1-1,
slack, drop, area, cells and wire length included. The power moved with
the bench: its new clock phases put alignment 242 ns earlier (at 3,827 ns
against 4,069 ns), so the workload run, still 40,000 aligned cycles, is
242 ns shorter and its activity differs a little. The record rows of both powers were renewed in
``runs/signoff.csv``. The bench's sum was 36.3 s and 34.8 s in the whole
runs and 32.0 s and 45.0 s in the release runs, where the other checks ran
beside it on 14 cores. The top's release run is over the 40 s that the
sign-off allows, and the sign-off noted it ("the runs took 45 s in all").
Its twelve runs took 5 to 66% longer each than in the whole run, with the
same RTL and bench, so the sum follows what else the run had started beside
the bench (bench-time-1 saw 45.8 s on a busy machine). The bench is
therefore under 40 s at both levels only in the whole runs, and this
release does not meet that bar in every run.

Survivors
---------

Lane 106 (``write_enable`` stuck at 1 in the gate enable of a record
buffer word) and top 96 (``~write_peer_hold`` stuck at 1 in lane 3's
coefficient buffer) survive, as mutants-3 argues, because no port sequence
within the interface shows them. The equivalence checker ended without an
answer on both, which is reported as no proof. The lane unit bench fails
hand copies of both.

Not run
-------

No cycle-by-cycle comparison with the 1.0 RTL was made (design review G4),
and no ATPG was run. The insertion fix of insertion-1 was laid out in a
trial only. The SRAMs keep their typical views and assumed power.
