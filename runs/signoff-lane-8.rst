signoff-lane-8: the lane with the frozen RTL and the final bench, SIGNOFF PASS
==============================================================================

The whole run of ``rxdsp_lane`` (``signoff run signoff/rxdsp_lane.toml -j
8``, 16 minutes) on commit ``33deb1c``: the layout of signoff-lane-7, the RTL
frozen and the bench with ``test=model`` and the reworked adapt check. Every
check passes, the record judged against the figures of signoff-lane-7::

    PASS  clocks       13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       (all figures within 2%)
    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures: setup +6.4 ps, hold +13.3 ps, 29,710 timed endpoints, power 27.08
mW, IR drop 0.161% (VDD) and 0.183% (VSS) against 0.5%, port skew of the
sample capture flops 33.3 ps against 47 ps at SS, line and branch coverage
100%, mutants 96.7% (29 of 30) and 95% (19 of 20). The survivors are a
stuck scan select of the lane clock mux (the bench never enters scan mode)
and a stuck full flag on the decision buffer's write (the bench never fills
it).
