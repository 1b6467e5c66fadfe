bench-time-2: fewer event times, fewer wait lists and no array ports in the AFE model
=====================================================================================

In release-1-1-1 the top's twelve bench runs took 34.8 s together in the
whole run and 45.0 s in the release run, with the same RTL and bench, against
the 40 s that sign-off allows. This record finds why the two runs differ and
where the bench's time still goes, and makes the bench cheaper in the
simulator. The RTL is unchanged, and so is every layout. The change is
commit ``9ebb78e``.

Why the release run read more
-----------------------------

The sign-off command runs the bench beside its other checks. In the top's
release run of release-1-1-1 the twelve runs started at 05:05:13. The
coverage check started its own twelve instrumented runs at 05:05:36, and the
gate-level check's netlist build and a timing corner were running at the same
time (file times in that run's folder). The bench runs themselves barely slow
each other: the same twelve runs of the release-1-1-1 bench, built with the
sign-off's command line in a folder of their own, took 27.6 s one after
another and 28.9 s all twelve side by side on the quiet 15-core machine
(load average 0.2 before). So the 45 s was the CPU time that the other checks
took from the bench. The only remedy that the project holds is a bench that
needs less CPU time.

Where the time went
-------------------

Each run was timed by the simulator's own ``walltime``, built with the
sign-off's command line (optimization ``-O1``, single thread) and run from
the project's root with ``+verilator+seed+1``, as sign-off runs it. A copy of
the generated main loop counted the event times (time slots) of each run and
timed each evaluation by its offset in the core period. In the histogram run
of the release-1-1-1 bench:

==========================================  ======  ================  ============
Event time (offset in the 941 ps period)    Count   Evaluation time   Per event
==========================================  ======  ================  ============
core rising edge (0 ps)                     52,839  0.544 s           10.3 us
drive, 50 ps after a core edge              27,677  0.085 s           3.1 us
lane 0 rise and lane 2 fall (266 ps)        52,839  0.690 s           13.1 us
lane 1 rise and lane 3 fall (339 ps)        52,838  0.594 s           11.2 us
core falling edge (470 ps)                  52,838  0.167 s           3.2 us
lane 0 fall and lane 2 rise (736 ps)        52,839  0.589 s           11.1 us
lane 1 fall and lane 3 rise (810 ps)        52,839  0.600 s           11.4 us
==========================================  ======  ================  ============

An event time at which no register of the design changes (the core's falling
edge, the drive time) still costs about 3 us: every evaluation computes all
trigger expressions, evaluates the 188 clock gate latches of the four lanes
and both clock muxes of each lane, and steps the scheduler's lists. The runs
met 6.5 to 7.5 event times per core cycle, 10.2 in the workload run, where
the lanes wander.

Two smaller costs came from the bench itself (probes on the simulator's
scheduler, ``perf probe`` on its resume functions):

* The simulator keeps one list of waiting processes for each distinct wait
  statement and resumes and re-queues every list in every evaluation,
  whether anyone waits on it or not. The bench had 31 such lists; 23 of them
  came from ``@(posedge lane_clk[lane])`` in tasks, since the simulator
  copies a task into each caller and each copy's ``lane`` is a variable of
  its own. Four more were the AFE model's launch events, which the bench no
  longer used. In the config run each list was resumed 120,660 times.
* The AFE model took each sub-converter's offset, gain and skew as array
  ports and gave back its trims as one. The simulator copies an array port in
  every evaluation: 800 words per evaluation for the four lanes.

The fix
-------

The RTL and the sign-off configurations are unchanged.

* **Lanes 1 and 3 change with the core clock.** Lane 3 runs in phase with
  ``core_clk``. Lane 1 runs in antiphase, with the longer half of the odd
  941 ps period high, so that each of its edges falls on a core edge too.
  Lane 0 keeps its random phase, and lane 2 stays in antiphase to lane 0.
  While no lane wanders, a core cycle now has four event times in place of
  six, and the two core edges carry lane edges that they would otherwise
  add. The four phases stay distinct. The random draws of the run are the
  same as before, since lanes 1 and 3 still draw their start and then take
  the fixed one. Runs with wander (workload, wander) move each lane on its
  own, as before.
* **One wait statement for each lane clock.** A task ``lane_edge`` waits on
  ``lane_clk[0]`` to ``lane_clk[3]`` through a case statement, so the six
  waits of the tasks share four lists. The AFE model's delayed launch, which
  the bench had not used since bench-time-1, is removed: its sample bus
  changes at the rising edge, and the lane takes it on the falling edge.
  Seven lists are left (the same probe on the new bench).
* **The AFE model keeps its impairments and trims in arrays of its own.** The
  bench writes them through ``afe_update`` after each change and reads the
  trims through ``afe_trim``, both by name. The model reads its copy at its
  next lane edge, as it read its ports. ``doc/integration.rst`` says so.

Results
-------

The twelve top runs one after another on the quiet machine, before
(release-1-1-1 bench) and after (``9ebb78e``), in seconds of the simulator's
``walltime``, with the simulated time and the event times per core cycle:

=============  ======  ======  ==============  ==============  ===============
Run            before  after   simulated (us)  events/cycle    core cycles
                               before / after  before / after  before / after
=============  ======  ======  ==============  ==============  ===============
workload       3.445   2.929   41 / 41         10.2 / 10.1     44,083 / 44,083
config         0.437   0.338   13 / 13         4.9 / 4.4       14,161 / 14,151
lane_reset     2.672   1.717   38 / 35         6.9 / 4.9       40,034 / 36,951
core_reset     0.882   0.651   12 / 14         6.9 / 4.9       12,762 / 14,561
reset_sweep    3.986   3.454   62 / 61         6.8 / 4.8       65,411 / 65,155
wander         1.376   0.803   20 / 15         7.5 / 5.7       21,356 / 15,834
adapt          3.347   2.579   50 / 50         6.5 / 4.5       53,508 / 53,510
histogram      3.220   2.864   50 / 50         6.5 / 4.5       52,839 / 52,837
save_restore   0.583   0.457   9 / 9           7.0 / 5.0       9,477 / 9,477
marker         0.579   0.504   9 / 10          6.8 / 4.8       10,040 / 10,557
datapath       3.378   2.801   56 / 55         6.7 / 4.7       59,018 / 58,975
model          3.641   2.836   64 / 64         6.8 / 4.8       68,319 / 68,319
**sum**        27.55   21.93
=============  ======  ======  ==============  ==============  ===============

The sum fell by 20%. The three changes were measured one on top of the
other, each build run alone: the lanes on the core edges gave 22.9 to 23.5 s,
the shared wait lists 23.3 s, the AFE arrays 21.9 s. Repeated runs of one
build spread by about 2%. The wander, lane_reset, core_reset and marker runs
simulate other lengths than before, because with the new phases alignment is
found at other times; their checks are the same. The workload run gives the
same figures (200 decision bits per cycle, 40,000 cycles, 55.0 ns of skew, no
slip) over the same window.

In the histogram run, the profile (``perf`` at 2 kHz, shares of the run and
the seconds that they stand for) moved so:

====================================================  ===============  ===============
Part                                                  before (3.22 s)  after (2.86 s)
====================================================  ===============  ===============
lane logic in the simulator's nba region              25.6%  0.82 s    31.9%  0.91 s
trigger evaluation                                    12.9%  0.42 s    9.6%  0.27 s
dispatch of triggered functions                       11.4%  0.37 s    10.8%  0.31 s
top RTL and testbench processes                       10.3%  0.33 s    10.9%  0.31 s
lane clock gate latches and clock muxes (act region)  8.9%  0.29 s     12.7%  0.36 s
lane flops that feed the clock gates (act region)     8.6%  0.28 s     10.7%  0.31 s
scheduler of waiting and timed processes              7.0%  0.23 s     2.1%  0.06 s
testbench timed processes (lane sources, clocks)      4.4%  0.14 s     5.0%  0.14 s
copies of the AFE model's array ports                 4.2%  0.14 s     0.4%  0.01 s
other                                                 6.5%  0.21 s     6.1%  0.17 s
====================================================  ===============  ===============

The profiles were taken at another time than the table above, under
``perf``, so their totals differ a little from it. What is left is mostly the
RTL's own cost in the simulator, the clock gates' part of it included.

Sign-off checks on the new bench
--------------------------------

``signoff run`` on ``9ebb78e`` with the layouts of release 1.1, with
``--only lock,design,bench,coverage,gatesim,mutants`` for the top (``-j 8``)
and the same with ``faults`` for the lane (``-j 6``), both at once, so that
each bench ran beside the other level's gate-level, coverage and mutant work:

==========================  ===========================  ===========================
Check                       lane                         top
==========================  ===========================  ===========================
bench, sum of the runs      26.7 s, 11 of 11 pass        29.3 s, 12 of 12 pass
coverage, lines / branches  100% (301/301),              99.52% (1038/1043),
                            100% (79/79)                 99.54% (430/432)
gatesim                     22 of 22 pass                24 of 24 pass
mutants, all / control      100% / 95%, survivor 106     100% / 95%, survivor 96
faults                      8 of 8 pass                  not run here
==========================  ===========================  ===========================

The figures are the same as in release-1-1-1: coverage, mutant scores and
survivors are unchanged, and every gate-level run passes on both netlists
from all four starts. The top's faults check ran apart from these, at the
lowest priority, and is reported in the release record.

What is weaker
--------------

Lanes 1 and 3 no longer take a random phase to the core clock in the runs
where the lanes do not wander: they sit at 0 and half a period, where before
each run drew its own. Lane 0 and lane 2 still draw theirs, and the workload
and wander runs move all four lanes through every phase. In the RTL
simulation an edge of lane 3 and an edge of the core clock now fall in the
same time step; each register then takes the value from before the step, as
at any other phase.
