insertion-2: the clock trees of release 1.2
===========================================

Release 1.2 rebuilds the clock trees of both levels from what insertion-1
found. Five layouts were built on the way, each from the clock tree stage on
(synthesis, floorplan and placement change only where a setting of theirs
changed), at eight threads. This record gives what each layout decided, the
causes of the two faults of the 1.1 top tree that insertion-1 left open, and
the clock figures of layout-4 against release 1.1.2. The release build
(release-1-2) repeats layout-5 from a fresh clone.

The layouts
-----------

==========  =====================================================  =================================================
Layout      Change                                                 What it showed
==========  =====================================================  =================================================
layout-1    the lane's balance chain on its core mux's             flat shift gap 355.4 ps, pad 370 ps; hold repair
            ``scan_clk`` input, ``pe`` and trims one level up,     left ``scan_out[69]`` at -316.6 ps and took
            scan enable trees, top skew limit 60 ps, repair        setup from +32.5 to +0.1 ps; ``pe`` registers
            margins, a pad on ``scan_out[64..71]`` from the        49 to 55 ps ahead of the lane mean
            flat shift gap
layout-2    lockup latch at the end of the top's eight chains      flat shift hold -104.8 ps (SS) and -59.3 ps (FF)
            in place of the pad; ``pe`` branch by size of the      on functional paths from the top into the
            twin buffer                                            partitions; -52.0 ps on the 700 ps bound of
                                                                   ``scan_in[62]``; ``pe`` twins found no branch
                                                                   and stayed on their leaves (flat +68.0 ps)
layout-3    ``pe`` branch by net and buffers, tried in place;      flat shift hold -22.7 ps at FF on the top's
            the top's own registers balanced for shift mode on     chain inputs (the top's own mean 1.3 ps past the
            a mux of their own, at SS                              partitions' at SS, further at FF); one router
                                                                   short at an SRAM pin
layout-4    balance stops before the top's own mean passes the     every flat check and target met; sign-off's
            partitions' at SS or FF                                electrical check failed ``core_clk`` as a port
                                                                   that drives two cells without a buffer
layout-5    the partitions' mux takes the top's mux output as      released (release-1-2)
            its functional input
==========  =====================================================  =================================================

Flat shift gap
--------------

The top's own registers hang on the tree after the root mux in both modes.
The partitions' ``scan_clk`` pins take the same mux output through the root
feed, and inside a partition ``scan_clk`` passes the port buffer, two
repeaters, the mux and the lane tree, 465.3 ps from the pin to the mean at SS
(the lane's view step). In release 1.1 the top's tree was delayed to match the
lane view's core tree, which held the balance chain, and the gap was about
105 ps. Once that chain left the functional path, the top's tree came down
and the gap grew to 355 ps.

Layout-1 and layout-2 showed that the gap is not confined to the top's chain
outputs. The kit's scan flops carry an unconditional hold check on D beside
those conditioned on ``!SE``, so the timer checks the functional paths from
the top's registers into the partitions in shift mode as well::

    u_cfg_regs.recenter[1]  clock at 537.2 ps  ->  u_lane1/u_stream.restart_count_q[2]  clock at 851.2 ps
    slack -104.8 ps (layout-2, flat, shift, SS)

The top's chain inputs were padded the other way. The top's hold repair
counts ``scan_in`` from the top's own mean, 355 ps before the flat mean, and
put sixteen hold buffers on ``scan_in[62]``, which then missed its 700 ps
functional bound by 52.0 ps. A pad cannot serve both ends, so the top's own
registers are now balanced against the partitions in shift mode. A second
copy of the root mux (``u_clock_mux.u_mux_partitions``) feeds the
partitions' pins, and BUFx12 on the ``scan_clk`` input of the top's own mux
delay the top's registers in shift mode alone. The flow counts the
partitions' mean from each pin's arrival and the mean that the lane's view
step writes, and adds buffers while the top's own mean stays at or before the
partitions' at SS and at FF. At SS alone (layout-3) the top's registers ended
past the partitions' at FF and the chain inputs lost 22.7 ps of hold. With
both corners, layout-4 stopped at 14 buffers::

    shift mode: partitions' registers 985.7 / 526.0 ps, the top's own 606.4 / 326.0 ps (SS / FF)
    shift mode: 14 buffers on u_clock_mux.u_mux/B1, the top's own registers at 920.7 / 515.4 ps

Layout-4's flat shift timing read +31.7 ps of hold at SS and +10.5 ps at FF.
The lockup latches at the end of the top's chains stay, so ``scan_out[64..71]``
change in the low phase whatever the gap.

Sign-off's electrical check then failed the ``core_clk`` port, which drove
both muxes with no buffer between. In layout-5 the partitions' mux takes the
top's mux output as its functional input instead. Its function is the same in
both modes (``scan_mode`` selects ``scan_clk``, or else the first mux's
output, which is ``core_clk``), and the port keeps its single load.

Port registers
--------------

Skipping the level above the leaf put the ``pe`` and trim registers 46 to
60 ps ahead of the lane mean, past sign-off's 47 ps, and the parent's level
gave 0 to 10 ps. The flow now tries the nearby nets of the ungated tree with
one BUFx12, a BUFx4f, a BUFx2 or a BUFx2 ahead of a BUFx12, in place, and keeps
the one nearest 25 ps ahead. In layout-3 and on, the four groups sit 22.5 to
25.9 ps ahead at the flow's estimate. Flat at SS their clock arrives at
241.4 ps against 283.3 ps in 1.1.2 and 243.7 ps in 1.0.1. The latest path
(``u_lane1``, ``trim_index[3]``)::

      37.68 ^ u_lane1/u_lane_clock_mux.u_mux/Y
      66.61 ^ u_lane1/clkbuf_0__07373_/Y
     112.80 ^ u_lane1/clkbuf_2_0__f__07373_/Y
     171.07 ^ u_lane1/clkbuf_leaf_4__07373_/Y
     212.89 ^ u_lane1/output_delay4465/Y (BUFx2_ASAP7_75t_R)
     237.89 ^ u_lane1/output_branch4456/Y (BUFx12_ASAP7_75t_L)
     237.97 ^ u_lane1/u_core.u_coef.trim_index[3]$_SDFFE_PP0P_/CLK

The lane's ``lane_clk`` skew in ``make check-clocks`` rose from 43.1 to
64.1 ps (limit 80 ps), since these registers now lead the mean by 26 ps.

The top's tree
--------------

Insertion-1 left two faults of the 1.1 top tree untraced.

The trunk level. The 1.1 top log shows that the tree builder kept 50 ps of
the 40 ps skew limit back for what legalizing and routing add to a tree with
skew on purpose (the partition pins run early by the view's core tree), so it
balanced with no room. It reached the registers through 7 to 15 levels, with
5 BUFx12 on the trunk to ``u_lane1``. With the limit at 60 ps and the view's
core tree 120 ps shorter, layout-4's builder reports 1 to 9 levels and no
skew kept back, and the trunk to ``u_lane1`` has 3 BUFx12. We changed both
causes together, so the records do not separate their shares. The lines are
kept in ``tools/logs/clock-tree-1-2.txt``.

The late ``u_hist`` branch. In 1.1.2 the histogram's clock gate sat behind
nine tree levels, three of them single-fanout buffers that delayed the gate's
clock pin to the arrival of the other registers, and its own subtree of four
levels then came after that. The builder balanced the gate as a sink, and
the registers behind it arrived 200 ps later::

    1.1.2     gate's clock 327.0 ps, GCLK 348.5 ps, write_bin[0] at 546.2 ps (subtree 4 levels)
    layout-4  gate's clock 180.0 ps, GCLK 201.0 ps, write_bin[0] at 335.3 ps (subtree 3 levels)

In layout-4 the gate hangs three levels below the root. The branch is no
longer the latest top sink, which is ``u_align`` history at 353.9 ps, 10.7 ps
past the top's own mean.

Scan enable
-----------

In the 1.1 trial the net that failed sign-off's slew limit was a BUFx2
(``rebuffer10``) driving 37 scan enable pins of ``u_align`` history, which
the resizer's fanout repair had left and its estimate had passed. Timing
driven placement puts inverter pairs on ``scan_en`` (404 in the lane, 277 to
281 at the top), which the flow's tree step now takes out before it builds
its own tree of BUFx6f, at most 24 loads each (lane 512, 32 and 2 buffers,
top 256 and 16). On layout-4's top sign-off's worst slew at SS in either
mode was 0.154 ns on a repeater of another net, against 0.32 ns.

Figures
-------

Flat at SS in the functional mode, from ``scripts/clock_split.tcl`` and
``make check-clocks`` on release 1.1.2 and layout-4, late arrivals in ps:

===============================================  ===============  ===============
Figure                                           1.1.2            layout-4
===============================================  ===============  ===============
flat ``core_clk`` insertion (target 450)         546.2            376.5
partition pins, from the block pin               241.3 to 246.1   174.4 to 203.6
partition core tree, pin to latest (target 200)  286.7 to 288.2   169.7 to 172.8
top's own registers, mean / latest               515.6 / 546.2    343.2 / 353.9
SRAM clock pins, latest                          627.5            421.5
``lane_clk`` mean / latest                       271.5 / 304.9    267.7 / 305.5
``pe`` and trim registers, latest                283.3            241.4
flat ``pe`` and trims (target +70)               +52.6            +75.7
flat setup / hold, functional, SS                +20.9 / +30.2    +18.8 / +31.7
flat hold, functional, FF                        +11.9            +10.5
flat shift hold, SS / FF                         +30.9 / +11.9    +31.7 / +10.5
top tree levels / leaf buffers                   7 to 15 / 129    1 to 9 / 147
lane tree leaf buffers                           257              411
===============================================  ===============  ===============

At FF the flat insertion is 231.2 ps (326.4 in 1.1.2), the partition core
trees 100.4 to 103.0 ps from their pins, and the ``pe`` registers 140.7 ps
against a lane mean of 156.1 ps.

Not checked
-----------

Sign-off's slack, electrical and clocks checks ran on layout-2's top,
layout-3's lane (the lane of layout-4 and layout-5 too) and layout-4's top,
and on nothing of layout-1. Power, drop, DRC, LVS and
equivalence are judged in release-1-2 alone. The lane tree has 154 more leaf
buffers than in 1.1.2; we did not trace why the builder chose them. The
share of the trunk level that the skew limit and the shorter view each take
is not known.

Commands
--------

::

    make rxdsp_lane.views gds layout_picture THREADS=8
    make check-clocks flat-timing capture-timing CHECK_THREADS=3
    signoff run signoff/rxdsp.toml --only slack,electrical,clocks --out build/signoff/top_sec -j 4
    # B: a build folder
    FLOW_HOME=/opt/orfs/flow FLOW_DIR=$PWD/flow LEVEL=rxdsp CORNER=SS MODE=func \
      PARTITION_NETLIST=$B/rxdsp_lane/6_final.v PARTITION_PARASITICS=$B/rxdsp_lane/6_final.spef \
      TOP_NETLIST=$B/rxdsp/6_final.v TOP_PARASITICS=$B/rxdsp/6_final.spef \
      SDC_FILE=constraints/rxdsp.func.sdc TPRAM_VIEWS=$PWD/views/tpram_64x64 THREADS=1 \
      $PNR_SHELL scripts/clock_split.tcl
