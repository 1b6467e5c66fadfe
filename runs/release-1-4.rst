release-1-4: both levels signed off with the mends of 1.3
=========================================================

Release 1.4 keeps the RTL and bench of release 1.3 and changes what
repairs-2 traced: the top's fault entries name the bench item of the
combined histogram run, the top's sign-off runs on 8 cores so that its
fault benches fit in memory, the lane's ungated clock leaves take 48
register pins, and the ECO round for router violations keeps to OpenROAD's
commands.

The run
-------

``make signoff RECORD=1 THREADS=8`` in a fresh clone of ``9b2e04b`` with an
empty build folder: both levels from synthesis to GDS and their pictures at
eight threads, the whole runs with ``--record`` (lane on 14 cores, top on
8), ``make -k signoff-scripts``, then the release runs. Nothing else ran on
the machine but light edits of documents.

Whole runs::

    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's faults check caught 13 of 13 entries in 1,257 s, eight at a time,
with 24 GB of the machine's 47 GB still available when sampled during it;
the lane's caught 8 of 8. The
top's ECO met one router violation and cleared it in its first round::

    router violations: 1
    routing 1 nets in violation again, with 21 nets near them
    router violations after round 1: 0

Every project check and bad input of ``make -k signoff-scripts`` passed:
flat timing in both modes at SS and FF, clock trees, Gray buses, latency,
lane budgets, capture timing, SLVT share, the scan shift of both levels and
the hand-off readback, each bad input failing as it must.

Release runs::

    SIGNOFF PASS rxdsp_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, antenna, rebuilt

Their record checks compared every figure with the ``runs/signoff.csv``
that the whole runs had written (20 of 20 at each level), and the top's
faults check caught 13 of 13 again (1,239 s). ``make signoff`` ended with
status 0 after 162 minutes. Over the whole command the machine took 3,064
major page faults, against 519,173 in release-1-3's run.

=========================================  ===================  ===================
Figure                                     1.3                  1.4
=========================================  ===================  ===================
flat ``core_clk`` insertion / skew, SS     365.4 / 33.2 ps      375.5 / 35.6 ps
partition core tree from its pin, SS       161.0 to 166.8 ps    158.9 to 162.6 ps
``lane_clk`` insertion / skew, SS          302.8 / 60.8 ps      312.1 / 70.6 ps
lane capture flops from the mean, SS       40.8 ps              43.0 ps
flat ``pe`` and trims, SS (target +70)     +86.5 ps             +73.6 ps
flat setup, functional, SS                 +31.6 ps             +28.6 ps
flat hold, functional and shift, FF        +13.0 / +13.0 ps     +13.0 / +13.0 ps
flat sample setup, SS / FF                 +112.7 / +83.9 ps    +70.5 / +69.2 ps
lane setup / hold, sign-off                +45.2 / +12.8 ps     +32.2 / +12.3 ps
top setup / hold, sign-off                 +48.9 / +16.2 ps     +39.1 / +14.0 ps
lane power, TT, workload (goal 22.9 mW)    22.976 mW (open)     22.596 mW
block power, TT, workload (goal 170 mW)    169.336 mW           168.280 mW
top drop VDD / VSS                         0.82 / 0.92%         0.82 / 0.94%
lane drop VDD / VSS                        0.17 / 0.15%         0.15 / 0.20%
Gray buses, worst spread / path, SS        83.2 / 331.1 ps      88.0 / 334.8 ps
SLVT, lane / top                           6.1 / 4.6%           5.9 / 3.6%
cells, all levels                          156,574              156,440
RTL bench, sum of the runs, lane / top     14.9 / 21.1 s        13.7 / 20.9 s
top fault entries caught                   0 of 13 (time-out)   13 of 13
=========================================  ===================  ===================

The flat figures are from ``make check-clocks`` and ``make flat-timing``
inside the project checks; every target was met and the pending list is
empty. The figures equal those of the rebuild in repairs-2, whose flow ran
from the same commits' flow files at the same thread count.

Timing of the run: the layouts took 8 minutes, the lane's whole run 19, the
top's 56 (21 of them in the faults check), the project checks 7, the lane's
release run 17 and the top's 55.

Not run
-------

CI on the release commit itself: ci-5 ran on ``ccff442``, which differs
only by the pending list.
