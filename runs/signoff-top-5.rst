signoff-top-5: the top of route-4, SIGNOFF PASS with the record written
=======================================================================

The whole run of ``rxdsp`` (``signoff run signoff/rxdsp.toml -j 8
--record``, 27 minutes) on commit ``25017c7``: the top of route-4 on the
signed-off lane (signoff-lane-8), the bench with ``test=model`` and the
reworked adapt check, the RTL frozen. Every check passes::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================  ==================  ==================
Figure                  signoff-top-4       signoff-top-5
======================  ==================  ==================
setup slack             +23.1 ps            +36.7 ps
hold slack              +10.6 ps            +8.9 ps
power                   185.57 mW           185.29 mW
wire length             264,480 um          264,650 um
cell area (own)         3,039 um2           2,991 um2
IR drop, VDD / VSS      not kept            2.486% / 2.139%
mutants, all / control  93.3% / 80%         93.3% / 80%
coverage, lines         99.5%               99.5%
======================  ==================  ==================

The IR drop of VDD stands 0.014 points under its 2.5% limit, at the middle
of lane 2, where the partitions' own 27 mW each come on top of the top's
grid; any change of the top's grid or of a partition's power must be judged
against it. The figures changed with the layout, so this run wrote them to
the record; the next whole run is judged against them. Six mutants survive
(two of them, 98 and 100, in the LMS engine's configuration paths) and get
better tests.
