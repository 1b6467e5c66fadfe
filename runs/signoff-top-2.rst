signoff-top-2: whole sign-off of the top
========================================

The whole run of ``rxdsp`` (``signoff run signoff/rxdsp.toml -j 8 --record``,
36 minutes) on the top rebuilt after the LMS fix of commit ``a1d2f0c``, with
each lane's chain ends placed above that lane and the ECO routing again after
every repair. The partition views are those of route-lane-2. Every check
passes but ``levels``::

    PASS  slack        36 of 36 items passed
    PASS  drc          ...
    PASS  lvs          ...
    PASS  mutants      all 93.3 % (28 of 30), control 80 % (16 of 20)
    PASS  ir           drop/VDD 1.6901 %, drop/VSS 2.0423 % (at most 2.5)
    PASS  coverage     lines 99.5 %, branches 99.6 %
    FAIL  levels       rxdsp_lane: build/signoff/rxdsp_lane/report.json says FAIL
    figures: ... power_mw=77.251 setup_slack_ns=0.023113 hold_slack_ns=0.010608

============================  ===================  ==================
Figure                        signoff-top-1        signoff-top-2
============================  ===================  ==================
setup slack                   +13.6 ps             +23.1 ps
hold slack                    +6.7 ps              +10.6 ps
worst drop (VSS)              2.09 %               2.04 %
mutants caught                83.3 %               93.3 %
failing checks                design, gatesim,     levels
                              power, ir,
                              crossings, mutants,
                              levels, record
============================  ===================  ==================

``levels`` waits on a whole lane run that passes on this GDS and RTL. The
lane's last whole run (signoff-lane-1) failed on items that the partial runs
signoff-lane-2 and signoff-lane-3 have since seen pass, and it predates the
LMS fix, which the lane's bench compiles too. The figures of this run went
into ``runs/signoff.csv``. The SRAMs have typical views only, so the timing,
power and drop figures are estimates.
