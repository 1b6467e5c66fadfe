ci-7: continuous integration after the interface correction of issue 36
=======================================================================

``bash .ci/run`` was timed on commit ``e658db6`` in a fresh clone with an
empty build folder and an empty environment (``env -i PATH=...``). The
commit changes two rows of ``doc/interface.rst`` (Order where requests
meet) and nothing that a check reads; the design, bench, constraints and
layout scripts are those of release 1.4. No other run of the project was
on the machine; the load average reached 23 from the run's own parallel
checks.

The run passed (exit status 0) in 680 s, against 557 s in ci-6 and 700 s
in ci-5.

Times in seconds as the sign-off printed them beside each check:

==================================  =======
check                               seconds
==================================  =======
top mutants                         677
lane mutants                        528
top bench / coverage                646 / 658
lane bench / coverage               637 / 645
lane faults (eight entries)         18
whole run, ``.ci/run``              680
==================================  =======

The top function run took 20 of 20 bench items and the lane's 16 of 16;
coverage, the lane's fault entries, equivalence of the placed lane and
both mutant checks passed. The survivors named are those of release 1.4
(lane 106, top 96). The run was made once. No layout or sign-off run was
made for this change, since it touches documents only.
