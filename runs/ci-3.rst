ci-3: continuous integration with the faster bench and the lane's faults
========================================================================

``bash .ci/run`` was timed on commit ``335320b`` in a fresh clone with an
empty build folder and an empty environment (``env -i PATH=...``, so the
script made its own ``HOME``). Nothing else ran on the 15-core machine
during the run: the helpers' runs had ended, and the release run
(release-1-1-1) started only after it. The load average, sampled every
15 s, was 23.3 on average and 32.6 at its peak, all of it the run's own
jobs, which ``flow/ci.mk`` schedules past the core count on purpose.

The run passed (exit status 0) in 776 s, against 953 s for the CI of the
release 1.1 landing, which had the slower bench (bench-time-1). The lane's
function run now takes its faults check too (the eight clock gate faults of
design review G5, faults-1), which added 32 s inside a job that was not the
longest. The top's 13 fault entries rebuild the bench for each entry, about
45 minutes at 4 cores, and are left to the sign-off runs.

=================================================  ============
Job (from its own log)                             Seconds
=================================================  ============
top mutant check                                   771
lane mutant check                                  656
top function run (lock, design, bench, coverage)   722
lane function run, faults included                 722
lane early sign-off                                452
top early sign-off                                 143
whole run, ``.ci/run``                             776
=================================================  ============

The mutant checks gave the same scores and survivors as mutants-3 with the
merged bench: lane 100% and 95% (control 106 survives), top 100% and 95%
(control 96 survives).

The run was made once. CI on the landing machine reports its own time,
which the closing note of the release gives.
