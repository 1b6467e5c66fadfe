signoff-top-6: the top with the final bench, SIGNOFF PASS judged against the record
===================================================================================

The whole run of ``rxdsp`` (``signoff run signoff/rxdsp.toml -j 8``, 34
minutes) on commit ``838be1e``: the layout of signoff-top-5 on the lane of
signoff-lane-9, the RTL frozen, and the bench with the checks written for the
surviving mutants. Every check passes, the record judged against
signoff-top-5's figures::

    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +36.7 ps, hold +8.9 ps, power 185.29 mW, IR drop 2.486% (VDD)
and 2.139% (VSS) against 2.5%, line and branch coverage 99.5% and 99.6%.

=====================  ==================  ==================
Mutants                signoff-top-5       signoff-top-6
=====================  ==================  ==================
all                    93.3% (28 of 30)    100% (30 of 30)
control                80% (16 of 20)      85% (17 of 20)
=====================  ==================  ==================

Three control mutants survive: 96 (a coefficient buffer's write side may
start one or two cycles early after a reset, which no port shows), 100 (the
resend index on the wrong kind, caught in lanes 1 and 2 by the lane_reset
run but drawn here in another lane's copy) and 109 (a stuck update valid of
lane 0's skew, where the histogram run's check covers the offsets only).
