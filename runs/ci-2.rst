ci-2: continuous integration scheduled by its longest paths
===========================================================

``bash .ci/run`` took 1,493 s in release-1-0-1 and 1,284 s in the CI run of
the last landing, over the 20 minutes that we aim for. Each function run of
the sign-off command builds three benches in Verilator (bench, coverage and
mutants), and the command books four cores for every build, since it
compiles with ``make -j 4``. A build starts only while a core of the run's
share is free, so at 4 cores the lane's three builds ran one after another,
and its mutant runs could start only after 18 minutes::

    coverage build   05:46:45  05:52:25
    bench build      05:52:25  05:57:52
    mutant build     05:57:52  06:03:49
    mutant runs      06:04:28  06:10:27
    survivor 109     06:10:27  06:11:00

At 8 cores the top built two benches at once, and its mutant build waited
5.5 minutes behind them. The layout part had one job slot, so its steps ran
in turn, and the lane's early sign-off at 2 cores took 10 minutes of it.

Jobs alone
----------

We timed each job alone, on a machine that other runs shared. The load was
1 to 5 during the layout part. During the function runs other work kept 6 to
7 cores busy on average, so their times are upper bounds.

======================================  ======  ========  =========
Job                                     Cores   Seconds   CPU (s)
======================================  ======  ========  =========
lane synthesis                          2       12        16
floorplan and scan swap                 2       4         3
placement                               2       46        82
floorplan, placed and SLVT checks       1       6         6
lane early sign-off                     2       606       828
lane early sign-off                     6       261       761
equivalence of the placed lane          2       54        98
lane views, three corners, two modes    2       57        97
top synthesis and early sign-off        2       200       258
top early sign-off                      6       105       236
top function run, five checks           12      768       4,023
lane function run, five checks          12      633       3,409
======================================  ======  ========  =========

At 12 cores the three builds of a function run start together. Each takes 5
to 6 minutes, and one C++ file of the model (``Vbench_vm_classes_0``) takes
5 minutes of that on one core, so a build uses 3 to 4 cores for its first 2
minutes and one core after that. Then the mutant runs take every core they
are given, until the last mutant that survives. That survivor runs all
twelve bench runs and then the sign-off command's proofs, on one core. The
chain of the mutant check is therefore the longest path of each level. Its
Verilator step took 55 s (top) and 41 s (lane), and its C++ build 5:07 at
both levels:

=========================================  ==========  ==============
Mutant check alone, 12 cores, done at      ``rxdsp``   ``rxdsp_lane``
=========================================  ==========  ==============
mutated model through Verilator            1:28        1:15
C++ build                                  6:35        6:22
unmutated runs                             7:18        6:57
mutant runs, to the survivor's last run    9:39        9:38
survivor's proofs                          12:45       10:09
whole function run                         12:48       10:33
=========================================  ==========  ==============

The top's survivor (96) takes 3 minutes after its last run. For about 2 of
them the sign-off command writes the model for its proofs, and the first
proof is held to 58 s of processor time. The lane's survivor (109) takes
half a minute.

Schedule
--------

``make ci`` now runs each level's mutant check in a sign-off run of its own,
started first, so that its build no longer queues behind the bench and
coverage builds. The two mutant runs share the 15 cores of the mutant phase:
9 for the top, whose survivor proof is longer, and 6 for the lane. The bench
and coverage checks of each level run at 5 cores, the least that builds both
of their benches at once, under ``nice``. Their four builds beside the two
mutant builds would otherwise ask for about 30 cores during the first
minutes (the load reached 32 in the first full run), and they have minutes
of slack. The layout part keeps normal priority on 2 threads, with 4 cores
for each early sign-off, and its steps after placement run side by side. On a
quiet machine it should end about 6 minutes in (placement after 1.2 minutes,
then the lane's early run at 4 cores, which was not timed alone), before the
mutant phase. Every check that CI ran before still runs, with
``--keep-going``.

=============================  ===========================  ===========================
Part                           Before (release-1-0-1)       After (``b349d03``)
=============================  ===========================  ===========================
lane function run              one run, 4 cores             mutants 6 cores, bench and
                                                            coverage 5 cores under nice
top function run               one run, 8 cores             mutants 9 cores, bench and
                                                            coverage 5 cores under nice
layout part                    one job, 2 threads           steps side by side, 2 threads,
                                                            early runs on 4 cores
make jobs                      3                            9
=============================  ===========================  ===========================

Full runs
---------

Three full runs were made with ``env -u HOME -u FLOW_HOME -u PYTHON_EXE bash
.ci/run`` in fresh clones, one for each step of the change, and each was
started at a load under 6. Other runs on the machine began heavy work during
all three, and kept 5.0 to 7.4 cores busy on average. Every check passed in
each run. The first clone lay in another folder, where the sign-off command
found no lock to compare, so its lock check was not applicable.

======================================  ============  ============  ============
Full run (min:s from start)             ``1e015f7``   ``2048793``   ``b349d03``
======================================  ============  ============  ============
under ``nice``                          nothing       all but       bench and
                                                      mutants       coverage
mutant builds done, lane / top          9:22 / 9:42   7:20 / 7:19   8:03 / 9:29
lane mutant check done                  15:40         15:43         17:10
top mutant check done                   17:50         17:17         19:53
bench and coverage done                 10:41         16:55         21:11
layout part done                        10:43         17:48         9:52
**whole run**                           **17:53**     **17:50**     **21:17**
processor time of CI (s)                9,240         9,280         9,110
other work, mean cores                  5.0           5.7           7.4
load average at start, mean             3.5, 19.5     4.2, 26.6     5.9, 28.6
======================================  ============  ============  ============

Without ``nice`` (``1e015f7``) the mutant builds took 8.6 and 7.1 minutes
against 5.1 alone, slowed by the bench builds beside them. With everything
but the mutant checks under ``nice`` (``2048793``) they were done 2 minutes
earlier. The low-priority parts then also gave way to the other work on the
machine, and the lane's early sign-off took 13.8 minutes and ended last. So
the final form (``b349d03``) runs the layout part at normal priority, and it
ended at 9:52 although the other work took half of the machine. Its bench and
coverage runs ended last, 1.3 minutes after the top's mutant check.

These runs were bound by the shared processor rather than by the schedule.
The time of CI and of the other work together, divided by 15 cores, gives
16.2, 17.1 and 20.6 minutes, within 3 to 11% of each run's measured time.
They show that nothing queues any more, but they do not give the time on a
quiet machine, and no quiet hour was found. ``b349d03`` should be timed
again in a fresh clone whose ``build`` is a link to an empty folder, on a
quiet machine::

    env -u HOME -u FLOW_HOME -u PYTHON_EXE bash .ci/run

On a quiet machine we expect about 13.5 minutes. The top's mutant chain
sets it: 1.3 minutes to the mutated model, 5.1 minutes of C++ build, 0.7 of
unmutated runs, about 3 minutes of mutant runs at 9 cores (about 1,600 s of
processor time in the run alone) and 3 minutes of survivor proof. The lane's
chain comes to about 11 minutes. CI needs about
9,200 s of processor time, or 10.2 minutes of all 15 cores, and the rest
fits into the gaps of that chain. The build and the survivor proof run on
one core inside the sign-off command. So once the mutant check starts
first, scheduling cannot take the run much below 13 minutes. Once other work
keeps more than about 4 cores busy, the processor binds the run instead, at
about 9,200 s divided by the cores left to CI.
