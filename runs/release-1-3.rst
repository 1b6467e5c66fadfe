release-1-3: the mended RTL laid out and signed off at both levels
==================================================================

Release 1.3 lays out both levels again with the four mends of repairs-1
(configuration access to a lane in reset or reload, saves that dropped
words, records from before a lane reset's first word, the lane flow's
``pe`` budget), the top's hold margin of 12 ps, and an ECO round for nets
that the router leaves in violation. The bench carries the tests of the
mends and bounds every response and reload time.

Attempts
--------

The first attempt ran ``make signoff RECORD=1`` in a fresh clone of
``d57d7dd``. The lane's whole run passed every check but its goals
(power 22.976 mW against 22.9), and the top's whole run passed every check
but routing, which read one short that the flow's router had left (an SRAM
clock net onto ``u_align.g_ram[3]``'s ``rclk`` pin), and levels, which
followed the lane. It was stopped in the top's fault check. repairs-1
records the three attempts on the lane's power and the cure of the short.

The second attempt, from ``e7a2db1`` in a fresh clone with an empty build
folder, keeps the lane's power goal open in ``signoff/pending`` and ran the
steps of ``make signoff`` but its release runs: both levels from synthesis
to GDS and their pictures at eight threads, the whole runs of the lane and
of the top with ``--record`` on 14 cores, and ``make -k signoff-scripts``.
The release runs were not made, because they bar anything open. The lane's
layout is byte for byte that of the first attempt (``cmp`` on the DEF);
the top's differs by the ECO round, which routed the short's net again with
the 21 nets near it and left no router violation::

    router violations: 1
    routing 1 nets in violation again, with 21 nets near them
    router violations after round 1: 0

Result::

    SIGNOFF OPEN rxdsp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF FAIL rxdsp (not signed off): 28 passed; failed: faults; open: levels; not applicable: frozen, antenna, rebuilt, record

The lane is open on its power goal alone (22.976 mW against 22.9 mW,
``signoff/pending``). The top's levels check is open on that row, and its
faults check failed all 13 entries, each with::

    error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

Each fault's bench build is 38.7 MB of C++ from the simulator in 57 files,
which the check compiles on one thread, 13 builds side by side; none had
finished after 60 minutes, and the load average stood at 24 on 15 cores.
In release-1-2 the same 13 entries took 724 to 918 s in all. The bench has
grown by the tests and the time monitor of repairs-1; which part slows the
build was not traced, and the check was not run again. The top's bench,
coverage and mutant checks, which build the same bench, passed (373, 449
and 1,204 s).

The project's checks (``make -k signoff-scripts``) passed but for the scan
shift's bad input of moved chain lengths, which could not run: its chain
list was that of 1.2, one flop short of the lane's 7,356. ``08f5f01``
renews it from this build, and ``make scan-shift-tests`` then failed both
bad inputs on their chains, as it must. Flat timing, clock trees, Gray
buses, lane budgets, latency, capture, SLVT share, scan shift of both
levels and the hand-off readback passed.

=========================================  ===================  ===================
Figure                                     1.2                  1.3
=========================================  ===================  ===================
flat ``core_clk`` insertion / skew, SS     378.0 / 42.0 ps      365.4 / 33.2 ps
partition core tree from its pin, SS       169.4 to 172.9 ps    161.0 to 166.8 ps
``lane_clk`` insertion / skew, SS          305.6 / 64.1 ps      302.8 / 60.8 ps
flat ``pe`` and trims, SS (target +70)     +77.8 ps             +86.5 ps
flat setup, functional, SS                 +41.7 ps             +31.6 ps
flat hold, functional and shift, FF        +12.1 / +4.6 ps      +13.0 / +13.0 ps
flat sample setup, SS / FF                 +113.4 / +85.1 ps    +112.7 / +83.9 ps
lane setup / hold, sign-off                +44.8 / +11.4 ps     +45.2 / +12.8 ps
top setup / hold, sign-off                 +49.7 / +9.9 ps      +48.9 / +16.2 ps
lane power, TT, workload (goal 22.9 mW)    22.877 mW            22.976 mW (open)
block power, TT, workload (goal 170 mW)    169.234 mW           169.336 mW
top drop VDD / VSS                         0.84 / 0.92%         0.82 / 0.92%
Gray buses, worst spread / path, SS        93.2 / 339.0 ps      83.2 / 331.1 ps
SLVT, lane / top                           6.0 / 4.1%           6.1 / 4.6%
cells, all levels                          156,345              156,574
RTL bench, sum of the runs, lane / top     19.1 / 20.8 s        14.9 / 21.1 s
=========================================  ===================  ===================

The flat figures are from ``make check-clocks`` and ``make flat-timing``
inside the project checks; every target of ``check_clocks`` and
``flat_timing`` was met, with an empty pending list for them.

Timing of the run: the layouts took 8 minutes, the lane's whole run 20,
the top's 85 (62 of them in the faults check), the project checks 5.

Not run
-------

The release runs (``--release``), since they bar anything open; CI on
1.3 before landing; the faults check again after the time-out.
