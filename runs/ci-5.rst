ci-5: continuous integration on the code of release 1.4
=======================================================

``bash .ci/run`` was timed on commit ``ccff442`` in a fresh clone with an
empty build folder and an empty environment (``env -i PATH=...``). The
release commit ``9b2e04b`` differs from it only by the emptied
``signoff/pending``. The machine was not quiet: for the first 8 minutes a
partial lane sign-off (slack, clocks, electrical, corners, parasitics and
power) and ``make -k signoff-scripts`` of repairs-2 ran beside it, and the
load average reached 32.

The run passed (exit status 0) in 700 s, against 793 s in ci-4 on a quiet
machine.

Times in seconds as the sign-off printed them beside each check:

==================================  =======
check                               seconds
==================================  =======
top mutants                         680
lane mutants                        541
top bench / coverage                666 / 687
lane bench / coverage               656 / 680
lane faults (eight entries)         19
whole run, ``.ci/run``              700
==================================  =======

The top function run took 20 of 20 bench items and the lane's 16 of 16;
coverage, the lane's fault entries and both mutant checks passed. The run
was made once.
