ci-1: continuous integration with its parts side by side
========================================================

``bash .ci/run`` took 1419 s in a fresh clone of ``ffdc5d6``, over the
20 minutes that we aim for. Its steps ran one after another at 8 threads, so
the two function runs alone took 1147 s. In each, the bench and coverage
runs overlap the build of the mutant bench, and that build is nearly serial.
One large C++ file of the Verilator model takes most of it (3.7 minutes for
the lane's bench, 6.2 for the top's). The mutant runs follow at 8 jobs, and
7 of the 15 cores were left unused by CI throughout.

``make ci`` now starts a make of its own with three jobs at a time and
``--keep-going``. The top's function run gets 8 cores, the lane's gets 4,
and the layout part gets one job at 2 threads, 14 in all. The lane's
layout checks are separate targets, so each of them reports even when
another fails, and make still exits non-zero. A truncated placed DEF made
both the placed check and the SLVT check fail, and the make ended with
exit code 2. The lane's synthesis, floorplan, scan and placement give
byte-identical files at 2 threads and at 8, so the checks judge the same
layout as before.

Measured in a fresh clone of ``ea88069``. The clone also holds the
constraint commit ``3e49930``, which landed in between. It changes the
constraint files that the early runs read, but it adds no step and removes
none. The machine was busier during the second run, because a whole
lane sign-off and other runs started alongside it. The load average rose
from 5 to 27 (8 to 12 in the first run), and this slowed the lane's bench
and both early runs. The function runs are bench, coverage and mutants:

==================================  ============  ============
Step (seconds)                      ``ffdc5d6``   ``ea88069``
==================================  ============  ============
lane synthesis to placement         21            37
floorplan, placed and SLVT checks   4             4
lane early sign-off                 143           310
equivalence of the placed lane      20            42
lane views                          19            42
top synthesis                       3             3
top early sign-off                  59            202
layout part in all                  269           644
lane function run                   425 (-j 8)    857 (-j 4)
top function run                    722 (-j 8)    845 (-j 8)
**whole run, wall clock**           **1419**      **857**
==================================  ============  ============

The two function runs now end within 12 s of each other, and the layout
part ends 3.5 minutes before them, so the split of cores is about even.
Every check of the first run ran again, and all passed. On a quiet
machine the run should take about as long as the top's 722 s, since that run
is now the longest path. We did not repeat the measurement on a quiet
machine.
