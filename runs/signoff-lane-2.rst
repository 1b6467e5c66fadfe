signoff-lane-2: the lane's failing sign-off items after their fixes
===================================================================

A partial run on the layout of signoff-lane-1 (``--only
bench,crossings,sdc,power,ir``), after three changes of commit ``db1284e``:

- The functional constraints of the lane time its ``scan_clk`` pin as a
  941 ps clock, because the top feeds that pin from its core tree, and the
  lane's design description gives the bench's ``scan_clk`` the same period.
  The partition's own root muxes still deselect the pin while ``scan_mode``
  is 0.
- The chains that run from buffer words to ``scan_out`` are listed as a
  crossing of their own (scheme ``other``, functional mode): they carry data
  only in shift mode, on ``scan_clk`` alone.
- The two static crossing entries that matched nothing were removed.

::

    PASS  crossings    8 of 8 items passed, 124 s
    PASS  bench        15 of 15 items passed, 244 s
    PASS  sdc          24 of 24 items passed, 497 s
    PASS  power        5 of 5 items passed, 567 s
    PASS  ir           2 of 2 items passed, 636 s
    figures: bench_decision_bits_per_cycle=200 bench_workload_cycles=40000
      bench_lane_skew_ns=55 bench_slips=0 bench_pe_latency_cycles=12 power_mw=27.08

================  ====================  ==================
Check             signoff-lane-1        signoff-lane-2
================  ====================  ==================
bench             fail (scan_clk)       pass
crossings         fail (15 chain ends)  pass
power             fail (period)         27.08 mW
ir                not run               pass
================  ====================  ==================

Mutants (63.3%) and the record were outside this run.
