ci-6: continuous integration after the interface correction of issue 33
=======================================================================

``bash .ci/run`` was timed on commit ``a7efd78`` in a fresh clone with an
empty build folder and an empty environment (``env -i PATH=...``). The
commit changes two rows of ``doc/interface.rst`` (Order where requests
meet) and nothing that a check reads; the design, bench, constraints and
layout scripts are those of release 1.4. Nothing else ran on the machine.

The run passed (exit status 0) in 557 s, against 700 s in ci-5 with other
runs beside it and 793 s in ci-4.

Times in seconds as the sign-off printed them beside each check:

==================================  =======
check                               seconds
==================================  =======
top mutants                         554
lane mutants                        391
top bench / coverage                496 / 507
lane bench / coverage               482 / 502
lane faults (eight entries)         16
whole run, ``.ci/run``              557
==================================  =======

The top function run took 20 of 20 bench items and the lane's 16 of 16;
coverage, the lane's fault entries, equivalence of the placed lane and
both mutant checks passed. The run was made once. No layout or sign-off
run was made for this change, since it touches documents only.
