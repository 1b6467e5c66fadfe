signoff-lane-10: the lane rebuilt on pin-referred lane budgets, SIGNOFF PASS
============================================================================

The whole run of ``rxdsp_lane`` (``signoff run signoff/rxdsp_lane.toml -j
8``, 24 minutes) on the renewed lock, after a rebuild from synthesis on commit
``2c11e14``. The lane's sample, ``pe`` and trim budgets now count from
``lane_clk`` at the partition pin (0 to 420 ps in, 0 to 470 ps out, derived
from the top's in doc/plan.rst), and every half-cycle transfer on
``lane_clk`` carries the AFE clock's 47 ps duty-cycle allowance. Every check
passes, and the record holds against signoff-lane-9::

    PASS  sdc          24 of 24 items passed, 882 s
    PASS  clocks       13 of 13 items passed, 882 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The worst setup path is now the sample capture itself, timed from the pin
clock::

    pass setup/func/SS 0.019752 ns (at least 0), sample[35] to u_core.u_front.sample_fall[35]$_DFF_N_/D
    pass output_setup/func/SS 0.045242 ns (at least 0), u_core.u_coef.trim_index[4]$_SDFFE_PP0P_/QN to trim_index[4]
    pass port_skew/func/SS/lane_clk 0.041581 ns (at most 0.04705), u_core.u_front.sample_fall[115]$_DFF_N_/CLK at 0.2689, mean 0.2273

=========================  ==================  ==================
Figure                     signoff-lane-9      signoff-lane-10
=========================  ==================  ==================
setup slack                +6.4 ps             +19.3 ps
hold slack                 +13.3 ps            +13.4 ps
port skew, lane_clk (SS)   33.3 ps             41.6 ps (of 47)
synthesized cells          37,556              37,449
cell area                  6,568 um2           6,556 um2
power (TT, workload)       27.08 mW            27.09 mW
IR drop, VDD / VSS         0.16 / 0.18%        0.14 / 0.17%
die area (goal 10,420)     10,416 um2          10,416 um2
mutants, all / control     100% / 95%          100% / 95%
line / branch coverage     100% / 100%         100% / 100%
=========================  ==================  ==================

The capture flops now sit 41.6 ps after the mean arrival of the lane tree,
against 33.3 ps before and the bar of 47 ps. Sign-off still holds them to
that mean although their budget counts from the pin, so this is the lane's
smallest margin after the setup slack. The bench is the one of
signoff-lane-9, so the surviving control mutant (109) is unchanged.
