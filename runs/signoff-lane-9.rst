signoff-lane-9: the lane with the scan-mode check in the bench, SIGNOFF PASS
============================================================================

The whole run of ``rxdsp_lane`` (``signoff run signoff/rxdsp_lane.toml -j
8``, 19 minutes) on commit ``a41ea3e``: the layout of signoff-lane-8, and the
bench with the checks written for the surviving mutants (the config run's
scan-mode check, with scan_clk's 10 ns period in the design file, and the
new reset, wander and histogram checks). Every check passes, the record
judged::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=====================  ==================  ==================
Figure                 signoff-lane-8      signoff-lane-9
=====================  ==================  ==================
mutants, all           96.7% (29 of 30)    100% (30 of 30)
mutants, control       95% (19 of 20)      95% (19 of 20)
coverage               100% and 100%       100% and 100%
setup / hold           +6.4 / +13.3 ps     +6.4 / +13.3 ps
=====================  ==================  ==================

The stuck scan select of the lane clock mux is now caught. The one survivor,
the decision buffer's full flag stuck at 0 in its write enable, writes only
in the overflow cycle into a slot that the core has already read, behind
about 13 unread words, and the core stops on the overflow and restarts
before it reaches that slot. It shows only with ``core_clk`` stopped or
below about a third of the lane rate, which the interface does not allow.
