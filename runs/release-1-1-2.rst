release-1-1-2: the 1.1 layouts signed off again with the bench inside its time in every run
============================================================================================

Release 1.1.2 changes the bench and the AFE model, and nothing that a layout
is built from (bench-time-2, commit ``9ebb78e``). ``make signoff RECORD=1``
ran as one command in a fresh clone of ``9ebb78e`` with an empty build folder
on the 15-core machine, at the default eight threads for the layout and 14
cores for the sign-off runs. It rebuilt both levels from synthesis, ran the
whole sign-off of the lane and then of the top with ``--record``, the
project's checks with their bad inputs, and the release runs of both levels,
and exited with status 0 after 169 minutes (10,156 s)::

    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS rxdsp_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, antenna, rebuilt

The first two lines are the whole runs, the last two the release runs, whose
record check passed against the renewed ``runs/signoff.csv`` (20 of 20
figures at each level). The faults check is applicable and passes at both
levels in both runs: the lane's 8 entries in 58 and 66 s, the top's 13 in
727 and 992 s. Every project check and bad case passed (``make -k
signoff-scripts``, inside ``make signoff``).

=========================================  ==================  =========
Step                                       Ends                Minutes
=========================================  ==================  =========
both levels from synthesis to GDS          07:16:38            11
lane, whole run                            07:49:16            33
top, whole run                             08:27:32            38
project checks                             08:32:23            5
lane, release run                          09:05:00            33
top, release run                           09:54:19            49
=========================================  ==================  =========

For the first 62 minutes (to 08:08) the machine also ran the top's faults
check on the new bench at the lowest priority (``nice -n 19``, 4 cores), to
see the 13 entries caught before the whole run reached them. It had caught
the eight offset 49 entries when it was stopped; the whole run then caught
all 13.

The layouts are those of 1.1
----------------------------

The DEF, the netlist from synthesis, the routed netlist and the lane's SPEF
came out byte for byte equal to release-1-1-1's build (``md5sum``), which
were equal to release-1-1's, and so are the SPEF of the top and the layout
pictures that the flow writes (``6_final.png`` of each level). The GDS files
differ only in the dates in their headers: KLayout's ``strmcmp`` reports no
difference at either level (exit status 0).

Before and after
----------------

The 1.1.1 figures are those of release-1-1-1, the 1.1.2 figures those of
this run.

=====================================  ==================  ==================
Figure                                 1.1.1               1.1.2
=====================================  ==================  ==================
bench runs together, lane, whole run   36.3 s              26.5 s
bench runs together, top, whole run    34.8 s              20.7 s
bench runs, release runs, lane / top   32.0 s / 45.0 s     22.1 s / 35.2 s
lane mutants, all / control            100% / 95%          100% / 95%
lane survivors                         106                 106
top mutants, all / control             100% / 95%          100% / 95%
top survivors                          96                  96
lane / top coverage, lines             100% / 99.52%       100% / 99.52%
lane / top coverage, branches          100% / 99.54%       100% / 99.54%
fault entries, lane / top              8 / 13, all caught  8 / 13, all caught
lane power, TT, workload               22.4258 mW          22.4266 mW
block power, TT, workload              166.700 mW          166.727 mW
workload run, simulated                41,482 ns           41,482 ns
=====================================  ==================  ==================

Every other figure of both levels' reports is the same as in
release-1-1-1. The two powers moved in their fourth digit, because lanes 1
and 3 now sit on the core clock's edges and the activity of the workload's
window differs a little; their rows in ``runs/signoff.csv`` were renewed.
The bench is under the sign-off's 40 s at both levels in all four runs. The
top's release run was again the slowest: its twelve runs took 15 to 134%
longer each than in the whole run (datapath 5.97 s against 2.55 s), while
the release run's timing and parasitics checks ran beside them. Its sum,
35.2 s, leaves 12% of the 40 s.

Not run
-------

No cycle-by-cycle comparison with the 1.0 RTL was made (design review G4),
and no ATPG was run. The insertion fix of insertion-1 was laid out in a
trial only. The SRAMs keep their typical views and assumed power.
