capture-1: scan capture timed on the release layouts
=====================================================

Scan capture (``scan_mode`` at 1, ``scan_en`` at 0) had no constraints and
was not timed. This run gives it constraints at both levels and times the
routed layouts of release 1.0 in that mode, the lane alone and the block flat
across its four partitions, at SS and FF. The layouts are those of the
rebuild whose DEF, GDS and netlists have the release's hashes. Nothing in the
layout, the RTL or the ``func`` and ``shift`` constraints changed.

Capture clocking
----------------

Every clock tree starts at a clock mux wrapper, and every mux takes the same
scan clock. The top's mux passes ``scan_clk`` to its own tree and to each
partition's ``scan_clk`` pin, and inside a partition both the lane mux and the
core mux take that pin. In capture mode one pulse on ``scan_clk`` therefore
clocks all nine trees at once (the top's, four lane trees and four partition
core trees). The test program has no means of pulsing one domain alone, so a
capture scheme with one domain per pulse is not available on this design.

We therefore time capture as one clock. The test program gives single
``scan_clk`` pulses at 100 MHz or slower, high for half the period, with the
functional clock pins held low. Each path between two trees, including every
crossing that the functional mode bounds by ``set_max_delay`` (Gray pointers,
buffer words, the reset handshake and the overflow flag), is then an ordinary
single-cycle path and is timed with its hold. The constraints hold no false
path and no multicycle path. Masking the first synchronizer stages in the test
program was not needed, since every crossing meets hold (below).

The constraints are ``constraints/capture/rxdsp_lane.sdc`` and
``constraints/capture/rxdsp.sdc``. They sit in their own folder because the
layout's stages hash every ``constraints/LEVEL.*.sdc`` into their inputs, and
a new file there would make ``make`` redo synthesis and all that follows.
Each lane tree gets a generated clock at its root mux (``scan_lane_clk``, and
``scan_laneN_clk`` when the top is read flat), divided by one from
``scan_clk``, so that the lane ports count from the lane tree's own mean
arrival as they do on the lane clock. It is the same clock, so the paths
between the trees stay timed and their common path is credited. Every port
takes the shift budgets of its level's scan ports (0 to 4 ns in and 0 to 5 ns
out at the partition, 0 to 3 ns both ways at the top), because the tester applies
inputs on the timing of ``scan_in`` and strobes outputs on that of
``scan_out``. The resets are ordinary tester inputs here, with a minimum
input delay of 0 at the mean arrival of their tree.

Commands
--------

::

    make -f Makefile -f flow/capture.mk capture-timing
    make -f Makefile -f flow/capture.mk capture-tests
    signoff run CONFIG --only lock,sdc,slack --out /var/cache/rxdsp/capture/signoff-lane -j 4
    signoff run CONFIG --only lock,sdc,slack --out /var/cache/rxdsp/capture/signoff-top -j 4

``make -n`` showed that neither target runs a stage of the flow. The timing
script is ``scripts/capture_timing.tcl``, which loads a level as flat timing
does (``scripts/load_design.tcl``, four threads) and sorts every endpoint's
worst path by the tree or port where it starts and where it ends. Each CONFIG
is a copy of that level's sign-off configuration, outside the repository, with
a third ``[[mode]]`` named ``capture`` on the new constraints. The lane's ran
first and the top's after it.

Results
-------

Every path between registers meets setup and hold at both corners at both
levels, crossings included. The misses are all hold from a reset pin to the
first stage of its reset synchronizer. Worst slack (ns) and failing
endpoints:

==============================  =========  =========  =========  =========
Class                           Lane SS    Lane FF    Block SS   Block FF
==============================  =========  =========  =========  =========
setup, all paths                +0.724     +0.857     +1.637     +1.800
hold, lane tree to lane tree    +0.030     +0.014     +0.030     +0.014
hold, core tree to core tree    +0.034     +0.014     +0.034     +0.014
hold, core tree to lane tree    +0.110     +0.047     +0.109     +0.047
hold, lane tree to core tree    +0.118     +0.045     +0.113     +0.042
hold, top to partition core                           +0.040     +0.021
hold, partition core to top                           +0.204     +0.087
hold, top to top                                      +0.026     +0.010
hold, top to clock gates                              +0.276     +0.138
hold, registers to ports        +0.061     +0.029     +0.058     +0.018
hold, ports to registers        -0.041     -0.030     -0.066     -0.038
failing endpoints               2          2          6          7
==============================  =========  =========  =========  =========

The SRAMs have typical views only, with 10% derates, so paths through them
are estimates. None of the figures in the table runs through an SRAM.

The failing endpoints are first stages of reset synchronizers: at the lane
alone ``u_lane_reset_sync`` and ``u_core_reset_sync``, and at the block
``u_lane_reset_sync`` in every partition, ``u_core_reset_sync`` in ``u_lane2``
and ``u_lane3``, and at FF also the top's ``u_reset_sync`` (-1.7 ps). The worst at the block::

    hold   port -> core   -0.0662  core_rst_n -> u_lane2/u_core_reset_sync.stage1_q$_DFF_P_/D
    hold   port -> core   -0.0628  core_rst_n -> u_lane3/u_core_reset_sync.stage1_q$_DFF_P_/D
    hold   port -> lane   -0.0362  lane3_rst_n -> u_lane3/u_lane_reset_sync.stage1_q$_DFF_P_/D
    hold   port -> lane   -0.0338  lane0_rst_n -> u_lane0/u_lane_reset_sync.stage1_q$_DFF_P_/D

In the worst path, ``core_rst_n`` reaches the D pin through three buffers 130
ps after the mean arrival of ``scan_clk`` (627 ps at SS), while the clock
reaches that flop at 810 ps. It passes the top's tree to the partition's
``scan_clk`` pin (433 ps) and then the partition's own core tree. In the
functional and shift modes these pins are asynchronous or held, and have no
hold check, so no stage of the flow has repaired them. The paths between the
partition's core tree and the top meet hold in capture because the flow's
shift scenes time the same trees.

The setup figures bind at ports. At the lane the worst is ``scan_in[4]`` to a
falling-edge sample flop, at the partition's 4 ns input budget. Inside, the
worst half-cycle path (``sample_fall`` to ``raw``) has 4.68 ns of slack at SS,
and the classes between registers that hold no half-cycle path have at least
8.99 ns.

Each miss is a short path from a reset pin into a flop late on its tree. Two
ways out need no change to the layout. The test program can hold
``core_rst_n`` and ``laneN_rst_n`` steady through every capture pulse, which
makes them static pins as in shift mode, with a bound and a hold exception
with that reason. Or it can change its inputs no earlier than 70 ps after the
clock edge at the mean arrival, which would be a minimum input delay of 70 ps.
The constraints keep the plain budget, so the misses show.

The test program's input timing
-------------------------------

The misses above come from the plain budget, in which an input may change
with the capture edge itself. A tester does not do that: in the usual
stuck-at cycle the inputs change at the start of the tester cycle and the
pulse comes inside it. The constraints were then given the test program's
rule that inputs change no earlier than 1 ns after a capture pulse's rising
edge (a minimum input delay of 1 ns at every input, resets included), with
that reason written in both files. Outputs keep a minimum of 0. The same
``make capture-timing`` on the same layouts then passes at both levels and
corners::

    capture: rxdsp_lane SS passed
    capture: rxdsp_lane FF passed
    capture: rxdsp SS passed
    capture: rxdsp FF passed
    capture failed its bad input, as it must

==============================  =========  =========  =========  =========
Worst slack (ns)                Lane SS    Lane FF    Block SS   Block FF
==============================  =========  =========  =========  =========
setup, all paths                +0.724     +0.857     +1.637     +1.800
hold, all paths                 +0.030     +0.014     +0.026     +0.010
hold, ports to registers        +0.959     +0.970     +0.934     +0.962
failing endpoints               0          0          0          0
==============================  =========  =========  =========  =========

The rule leaves about 0.93 ns of margin over the 66 ps that the worst reset
path needs, and the integration notes give it to the test program. Every
path between registers is unchanged.

Sign-off with a third mode
--------------------------

The sign-off command reads a third mode, and the lock check does not refuse
it, but its ``sdc`` check fails the mode because the locked limits give it no
bars. ``signoff validate`` accepted a copy of the lane's configuration, kept
outside the repository, with ``[[mode]] name = "capture"`` on the new
constraints. ``--only lock,sdc,slack`` then ran ``lock`` (PASS, 2 of 2 items)
and timed capture at SS, TT and FF beside ``func`` and ``shift``::

    FAIL  slack        42 of 45 items passed, 623 s
            fail hold/capture/SS: -0.015292 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D; 2 of 14698 endpoints miss, by 0.02987 ns in all
            fail hold/capture/TT: -0.017264 ns (at least 0), lane_rst_n to u_lane_reset_sync.stage1_q$_DFF_P_/D; 2 of 14698 endpoints miss, by 0.03032 ns in all
            fail hold/capture/FF: -0.017159 ns (at least 0), lane_rst_n to u_lane_reset_sync.stage1_q$_DFF_P_/D; 2 of 14698 endpoints miss, by 0.0331 ns in all
    FAIL  sdc          30 of 34 items passed, 1748 s
            fail period/capture: scan_clk: 10 ns (at most 0.941, the design's target_ns, where no [[timing.clock]] gives its period_ns)
            fail uncertainty/capture: scan_clk, scan_lane_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.028])
            fail input_delay/capture: coef_data[0], coef_data[10], coef_data[11] and 184 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns against the mean clock arrival at SS)
            fail output_delay/capture: coef_ready, dec_data[0], dec_data[10] and 154 more: no [[timing.port]] gives output_ns (the SDC has [0, 5] ns against the mean clock arrival at SS)

The ``func`` and ``shift`` items of both checks passed. The slack check finds
the same class of miss as ours and nothing else. For the mode to pass
``sdc``, ``scan_clk`` needs a ``[[timing.clock]]`` entry for ``capture``
(10 ns, uncertainty 8 and 28 ps, as for ``shift``), which the locked limits
lack, and the ports need ``[[timing.port]]`` budgets for the mode in the
configuration. ``signoff validate`` also accepts such a clock entry in the
configuration itself, but whether ``sdc`` then passes was not run.

Its worst setup slack in capture is +0.729 ns (SS), +0.812 ns (TT) and
+0.859 ns (FF), from ``scan_in`` to a falling-edge sample flop's scan input,
as in our session (+0.724 ns and +0.857 ns). Its setup report lists the
``scan_clk`` group first, whose worst is +4.578 ns at SS (a buffer word to
``scan_out[3]``), and the lane tree's group after it. Its reset misses
differ from ours (-15.3 ps against -14.0 ps for ``core_rst_n`` and -14.6 ps
against -41.3 ps for ``lane_rst_n`` at SS), because its clock arrival helper
picks another reference register for the lane tree.

The top's copy, with the same third mode on ``constraints/capture/rxdsp.sdc``,
ran after the lane's (``--out /var/cache/rxdsp/capture/signoff-top``). There
the partitions are read by their timing views, so the lane trees lie inside
the views and every port counts from ``scan_clk``. ``lock`` passed, and
``slack`` gave the one class of miss again::

    FAIL  slack        51 of 54 items passed, 714 s
            fail hold/capture/SS: -0.039782 ns (at least 0), core_rst_n to u_reset_sync.stage1_q$_DFF_P_/D; 1 of 7244 endpoints miss, by 0.03978 ns in all
            fail hold/capture/TT: -0.031322 ns (at least 0), core_rst_n to u_reset_sync.stage1_q$_DFF_P_/D; 1 of 7244 endpoints miss, by 0.03132 ns in all
            fail hold/capture/FF: -0.026437 ns (at least 0), core_rst_n to u_reset_sync.stage1_q$_DFF_P_/D; 1 of 7244 endpoints miss, by 0.02644 ns in all

Its worst setup slack in capture is +1.674 ns (SS), +1.762 ns (TT) and
+1.813 ns (FF), from ``scan_in[16]`` into ``u_lane1``. The top's own reset
synchronizer misses here by more than flat (-39.8 ps against +8.3 ps at SS),
because alone the mean arrival of ``scan_clk`` counts the top's registers
only, which arrive earlier than the partitions' core trees. Its ``sdc``
check failed the capture mode on the same missing bars, except the period, which it did not
flag at the top. Its ``func`` and ``shift`` items passed in both checks::

    FAIL  sdc          34 of 37 items passed, 1546 s
            fail uncertainty/capture: scan_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.028])
            fail input_delay/capture: cfg_in_data[0], cfg_in_data[10], cfg_in_data[11] and 712 more: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns against the mean clock arrival at SS)
            fail output_delay/capture: cfg_in_ready, cfg_out_data[0], cfg_out_data[10] and 396 more: no [[timing.port]] gives output_ns (the SDC has [0, 3] ns against the mean clock arrival at SS)

Bad input
---------

``tests/cases/capture`` holds a small lane whose lane tree runs 12 buffers
behind its core tree, with a Gray bit from the core side into the lane
side's synchronizer, and constraints with the same clocking. ``make
capture-tests`` fails it, as it must::

    hold      -0.2457      -0.2457          1
    core -> lane       hold      -0.2457         1        1  u_coef_fifo.write_gray_q[0]$_DFF_P_/QN -> u_coef_fifo.u_write_sync.stage1_q[0]$_DFF_P_/D

Not run
-------

No ATPG was run, so the capture scheme was not checked against a pattern set,
and no capture of a pattern was simulated. The sign-off runs with a third
mode were made before the input rule, on copies of the configurations
outside the repository, and were not repeated with it. The third mode stays
out of ``signoff/*.toml``: the locked limits give it no clock or port bars,
so its ``sdc`` check fails, and with three modes that check took 25 to 29
minutes a level. Whether a ``[[timing.clock]]`` entry for capture in the
configuration satisfies ``sdc`` was not run. ``make capture-timing`` and
``make capture-tests`` run in ``make signoff-scripts``.
