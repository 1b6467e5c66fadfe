ci-4: continuous integration on release 1.1.2
=============================================

``bash .ci/run`` was timed on commit ``1fd8018`` (the code of release 1.1.2,
``9ebb78e``, with its records) in a fresh clone with an empty build folder
and an empty environment (``env -i PATH=...``, so the script made its own
``HOME``). Nothing else ran on the 15-core machine during the run: the
release run (release-1-1-2) had ended before it started. The load average,
sampled every 10 s, was 22.4 on average and 30.9 at its peak, all of it the
run's own jobs, which ``flow/ci.mk`` schedules past the core count on
purpose.

The run passed (exit status 0) in 793 s, against 776 s in ci-3 on the
release 1.1.1 code. The faster bench (bench-time-2) did not shorten it,
because its longest jobs are the bench builds of the mutant checks and the
coverage runs beside them, not the bench runs.

=================================================  ============  ============
Job (from its own log)                             ci-3          ci-4
=================================================  ============  ============
top mutant check                                   771           786
lane mutant check                                  656           632
top function run (lock, design, bench, coverage)   722           752
lane function run, faults included                 722           734
whole run, ``.ci/run``                             776           793
=================================================  ============  ============

In the function runs the bench's runs took 33.8 s (top) and 28.9 s (lane)
together, beside the mutant and coverage work. The mutant checks gave the
same scores and survivors as before: lane 100% and 95% (control 106
survives), top 100% and 95% (control 96 survives). The lane's faults check
caught its eight entries in 37 s.

The run was made once. CI on the landing machine reports its own time.
