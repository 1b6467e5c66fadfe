release-1-0-1: make signoff from a clean checkout of release 1.0.1
==================================================================

``make signoff`` in a fresh clone of commit ``dabf30b``, with an empty build
folder, at the default eight threads. It rebuilt both levels from synthesis
to GDS, ran the whole sign-off of each level (lane first), every project
check with its bad inputs, and then ``signoff run --release`` at each level.
Every step passed, in 211 minutes::

    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0.1 changes no RTL, constraint of the layout or layout script, so
both layouts must be those of release 1.0. The reference is a build of
``c2cb17c`` on the same machine, whose stage inputs equal those of
``c583816``. The rebuilt ``6_final.def`` and ``6_final.v`` of both levels
have the same sha256 as the reference. The GDS files differ only in the
time stamps of their library and cell headers: compared record by record,
6,930,854 records of the lane and 19,958,932 of the top are equal apart from
210 and 260 header time stamps. Every figure of ``runs/signoff.csv`` held in
both whole runs (the record check passed), so the record was not renewed.
The mutant and coverage figures that moved are not among the recorded ones.

========================  ============  ==========
Step                      Start (UTC)   Minutes
========================  ============  ==========
synthesis to GDS, both    06:11         10
lane sign-off             06:21         45
top sign-off              07:06         58
project checks            08:04         7
lane release run          08:11         37
top release run           08:48         54
whole run                 06:11         211
========================  ============  ==========

=================================  ==================  ==================
Figure                             ``rxdsp_lane``      ``rxdsp``
=================================  ==================  ==================
setup / hold slack                 +19.3 / +13.4 ps    +44.8 / +7.4 ps
synthesized cells                  37,449              13,660
die area                           10,416 um2          92,914 um2
power (TT, workload)               27.09 mW            185.3 mW
IR drop, VDD / VSS                 0.142 / 0.168%      2.489 / 2.139%
mutants, all / control             100% / 95%          100% / 95%
surviving mutants                  109                 96
line / branch coverage             100% / 100%         99.53% / 99.55%
=================================  ==================  ==================

Every figure equals that of release-1 but the top's control mutants, 95%
against 90%, since top mutant 109 is now caught (mutants-2).

The project checks (``make -k signoff-scripts``) all passed. Flat timing,
the Gray buses, the clock trees, the ``pe`` latency and the lane budgets
gave the figures of checks-7 again on the same layouts. Scan shift flushed
every chain in the team's simulator (16 chains of the lane and 72 of the top,
501 bits each, 1 s and 2 s). Scan capture passed at both levels and corners
(capture-1). Every bad input failed its check with the expected message::

    vt-slvt-heavy: the check failed its bad input, as it must (0 s)
    floorplan-rxdsp: the check failed its bad input, as it must (3 s)
    xcheck: the check failed its bad input, as it must (4 s)
    tools: the check failed its bad input, as it must (0 s)
    capture failed its bad input, as it must
    scan shift failed its bad input swap on chains 3 4, as it must

and likewise for the other cases of ``make check-cases``, ``make
check-tests``, ``make scan-shift-tests`` and ``make handoff-test``.

This run took 211 minutes against 123 for release-1. Each sign-off run
took about twice as long as in release-1, on another machine of the same
kind. The bench is not the cause: built side by side at two jobs, the lane's
bench of ``c2cb17c`` took 362 s and that of ``dabf30b`` 338 s.

Continuous integration (``bash .ci/run``, with ``HOME``, ``FLOW_HOME`` and
``PYTHON_EXE`` unset) passed on ``e02a317`` in a fresh clone, before this
run, in 1,493 s (24 minutes 53 seconds), over the 20 minutes that we aim
for. The commit after it adds two rows to the runs table. The lane's
function run was the longest path (1,490 s), and its bench took 1,083 s,
most of it in the C++ build of the Verilator model beside the top's
function run and the layout part. The top's function run took 1,198 s.

Nothing failed. ``make handoff`` was not run in this clone. What stays open
is in the README (Known weaknesses) and in the integration notes (Open
items).
