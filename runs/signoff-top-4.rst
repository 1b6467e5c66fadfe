signoff-top-4: whole sign-off of the top, SIGNOFF PASS
======================================================

The whole run of ``rxdsp`` (``signoff run signoff/rxdsp.toml -j 8``, 28
minutes) on commit ``fb162fc``, with the layout of signoff-top-2 and the
signed-off lane of signoff-lane-5, against the record that the power run of
signoff-top-3 renewed. Every check passes::

    PASS  bench        19 of 19 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 329 s
    PASS  slack        36 of 36 items passed, 445 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 1656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +23.1 ps, hold +10.6 ps, 16,510 timed endpoints, 17
exceptions over 2,388 endpoints, power 185.57 mW, 13,865 cells from
synthesis, die 92,914 um2. The four checks that are not applicable have
nothing to judge: the configuration freezes no file, the kit has no antenna
rules, no view is rebuilt and no fault is listed.

=================  ==================  ==================
Check              signoff-top-3       signoff-top-4
=================  ==================  ==================
record             fail (power moved)  pass
verdict            SIGNOFF FAIL        SIGNOFF PASS
=================  ==================  ==================

The project's own checks on this layout still missed the flat setup of the
sample capture across the hierarchy and the flat shift hold of four top scan
outputs (checks-2); the next layouts address both.
