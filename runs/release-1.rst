release-1: make signoff from a clean checkout of release 1.0
============================================================

``make signoff`` in a fresh clone of commit ``c583816``, with an empty build
folder, at the default eight threads. It rebuilt both levels from synthesis
to GDS, ran the whole sign-off of each level (lane first), every project
check with its bad inputs, and then ``signoff run --release`` at each level.
Every step passed, in 123 minutes (681 minutes of processor time)::

    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuilt ``6_final.def`` of each level is byte for byte the one of
signoff-lane-10 and signoff-top-7, and each whole run held the record of
those runs. Continuous integration (``bash .ci/run``) passed on the same
commit in a fresh clone in 11 minutes 53 seconds, alongside the first part
of this run.

========================  ============  ==========
Step                      Start (UTC)   Minutes
========================  ============  ==========
synthesis to GDS, both    20:43         5
lane sign-off             20:48         21
top sign-off              21:09         28
project checks            21:37         18
lane release run          21:55         26
top release run           22:21         25
whole run                 20:43         123
========================  ============  ==========

=================================  ==================  ==================
Figure                             ``rxdsp_lane``      ``rxdsp``
=================================  ==================  ==================
setup / hold slack                 +19.3 / +13.4 ps    +44.8 / +7.4 ps
synthesized cells                  37,449              13,660
die area                           10,416 um2          92,914 um2
power (TT, workload)               27.09 mW            185.31 mW
IR drop, VDD / VSS                 0.142 / 0.168%      2.489 / 2.139%
mutants, all / control             100% / 95%          100% / 90%
line / branch coverage             100% / 100%         99.53% / 99.55%
=================================  ==================  ==================

The project checks gave the figures of checks-7 again: flat setup +21.3 ps
and hold +9.5 ps, the sample window from the block pins +44.8 ps of setup and
+193.7 ps of hold at SS, ``pe`` and the trims +77.0 ps, every Gray bus and
clock tree within its limit, the lane budgets holding at SS and FF, and
every chain flushed. Each check failed on its bad input, as it must.

``make handoff`` in the same clone afterwards took 70 seconds, since the
levels were built. It wrote the GDS, LEF, SS and FF Liberty, netlists, SPEF,
constraints, pin order and AFE views of both levels with a manifest of 34
files, each with its sha256, source and commit ``c583816``. Every timing view
read back against its netlist within 1.10 ps at each port (the top's
``scan_out[58]`` hold, SS shift), against the check's 5 ps::

    rxdsp_lane SS func: PASS
    rxdsp_lane FF func: PASS
    rxdsp SS func: PASS
    rxdsp FF func: PASS

and likewise in shift mode.

Nothing failed. What stays open is in the README (Known weaknesses) and in
the integration notes (Open items).
