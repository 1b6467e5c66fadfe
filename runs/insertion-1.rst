insertion-1: why the core clock's insertion grew in release 1.1
================================================================

``core_clk`` enters at the block pin, passes the top's clock mux and the
top's tree, and reaches the top's own registers and each partition's
``core_clk`` pin. Inside the partition it passes the lane's own clock mux,
a chain of balance buffers and the lane's core tree. The flat insertion at
SS, which ``make check-clocks`` holds to 600 ps, rose from 476.0 ps in
release-1-0-1 to 546.2 ps in release-1-1. The flat ``pe`` and trim margin
fell from +77.0 to +52.6 ps in the same step. We took both apart on the
kept layouts of the two releases (``/var/cache/rxdsp/release101build`` and
``/var/cache/rxdsp/rel11build``, read only). Nothing was rebuilt.

Where the figures come from
---------------------------

Sign-off has no clock-tree report with an insertion figure. Its clocks
check gives mean arrivals and port skew in ``signoff/LEVEL/report.json``,
at SS in the functional mode:

=================================  ============  ============
Sign-off figure (SS, mean)         1.0.1         1.1
=================================  ============  ============
top, ``core_clk``                  426.1 ps      487.6 ps
lane, ``core_clk``                 223.9 ps      264.9 ps
lane, ``lane_clk``                 227.3 ps      251.1 ps
=================================  ============  ============

The 546.2 ps is the project's own check (``scripts/check_clocks.tcl``), whose
reports are ``checks/clocks.rxdsp.func.SS.rpt`` in each build::

    1.0.1  core_clk  4569  476.0  600  38.3  100  pass  u_lane0/u_coef_fifo.storage_q[3][15]$_DFFE_PP_/CLK
    1.1    core_clk  4569  546.2  600  38.7  100  pass  u_hist.g_bank[3].u_bank.write_bin[0]$_DFFE_PP_/CLK

The latest sink moved from a lane to the top's own histogram bank.

``scripts/clock_split.tcl`` loads the flat top as that check does (both
routed netlists and SPEF files, the release constraints, which did not
change between the releases) in the functional mode, one corner per
session, SS for the tables and FF for the paragraph after them. It prints
the late arrival at each clock mux, partition pin and balance chain, the
mean and latest sink of each group, and the clock paths of the latest sinks
and of the worst ``pe`` and trim outputs. It gives the
check's figures again (476.0 and 546.2 ps, lane trees 285.2 and 304.9 ps,
flat setup +21.3 and +20.9 ps). A session in plain OpenROAD gave 546.6 ps
for the top's own latest sink of 1.1. It reads no arrival at a hierarchical
pin, though, so the partition pins come from the place-and-route shell.

The core clock, taken apart
---------------------------

Late arrivals at SS in ps. The lane rows are ``u_lane1`` unless a range is
given for all four.

=============================================  ==============  ==============  ========
Part                                           1.0.1           1.1             Change
=============================================  ==============  ==============  ========
block pin to the top's mux output              45.2            45.8            +0.6
top's trunk, mux to partition pin, lanes 0-3   223.0 to 236.3  241.3 to 246.1  +7 to +18
trunk buffers to ``u_lane1``                   4               5
partition pin to the lane's mux output         34.3            38.2            +3.9
lane balance chain                             49.2 (2 buf.)   119.6 (5 buf.)  +70.4
lane core tree, chain to latest sink           155.9           129.6           -26.3
partition pin to latest lane sink              239.5           287.4           +47.9
latest lane sink, all lanes                    476.0 (lane 0)  534.3 (lane 3)  +58.3
top's own 3,257 sinks, mean / latest           446.4 / 458.2   515.6 / 546.2   +69 / +88
flat insertion                                 476.0           546.2           +70.2
=============================================  ==============  ==============  ========

Split lines of the session::

    1.0.1  core_clk u_lane1 pin  225.0 mux out  259.3 balanced  308.5   328 sinks mean  461.9 latest  464.4 (pin to latest 239.5)
    1.1    core_clk u_lane1 pin  242.8 mux out  281.0 balanced  400.6   328 sinks mean  526.2 latest  530.2 (pin to latest 287.4)
    1.0.1  core_clk top own       3257 sinks mean  446.4 latest  458.2  u_align.g_lane[2].u_lane.history[217]$_DFF_P_/CLK
    1.1    core_clk top own       3257 sinks mean  515.6 latest  546.2  u_hist.g_bank[3].u_bank.write_bin[0]$_DFFE_PP_/CLK

At FF the pattern is the same: the flat insertion went from 285.3 to
326.4 ps (latest sink in lane 0, then in ``u_hist``), the balance chain of
``u_lane1`` from 28.9 to 71.2 ps and the lane's core tree from the pin from
143.2 to 173.4 ps. Flat hold at FF read +9.5 and +11.9 ps, as in the release
records.

Clock path of a lane core register in 1.1. The 1.0.1 path has one trunk
buffer and three balance buffers fewer, and one more buffer in the lane's
core tree::

      44.32   45.76 ^ u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
      35.06   80.81 ^ clkbuf_0__04242_/Y (BUFx12_ASAP7_75t_L)
      38.77  119.59 ^ clkbuf_2_0_0__04242_/Y (BUFx12_ASAP7_75t_L)
      42.97  162.56 ^ clkbuf_3_0_0__04242_/Y (BUFx12_ASAP7_75t_L)
      51.02  213.58 ^ clkbuf_4_0__f__04242_/Y (BUFx12_ASAP7_75t_L)
      29.22  242.80 ^ clkbuf_leaf_1__04242_/Y (BUFx12_ASAP7_75t_L)
      38.17  280.97 ^ u_lane1/u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
      25.66  306.63 ^ u_lane1/core_clk_balance3337/Y (BUFx12_ASAP7_75t_L)
      23.41  330.04 ^ u_lane1/core_clk_balance3338/Y (BUFx12_ASAP7_75t_L)
      23.40  353.44 ^ u_lane1/core_clk_balance3339/Y (BUFx12_ASAP7_75t_L)
      23.39  376.83 ^ u_lane1/core_clk_balance3340/Y (BUFx12_ASAP7_75t_L)
      23.73  400.56 ^ u_lane1/core_clk_balance3341/Y (BUFx12_ASAP7_75t_L)
      27.73  428.29 ^ u_lane1/clkbuf_0__07356_/Y (BUFx12_ASAP7_75t_L)
      44.72  473.01 ^ u_lane1/clkbuf_2_0__f__07356_/Y (BUFx12_ASAP7_75t_L)
      50.00  523.01 ^ u_lane1/clkbuf_leaf_0__07356_/Y (BUFx12_ASAP7_75t_L)
       1.85  524.87 ^ u_lane1/u_stream.u_decision.read_data_q[17]$_DFFE_PP_/CLK

The lane clock and ``pe``
-------------------------

The top puts no cell on a lane clock between the block pin and the
partition pin. The path report gives 2.2 to 2.7 ps at the block pin, from
the input driver, and the lane's mux next, so the whole change is inside the
lane. Worst output of each release at SS, ``u_lane1``:

==================================  =================  ==============  =========
Part                                1.0.1              1.1             Change
==================================  =================  ==============  =========
worst output                        ``trim_index[4]``  ``pe[4]``
block pin to the lane's mux output  38.1               40.2            +2.1
mux to the output register          205.6 (5 buf.)     241.9 (6 buf.)  +36.3
clock at the output register        243.7              282.1           +38.4
register to the block pin           172.4              158.3           -14.1
slack, flat                         +77.0              +52.6           -24.4
lane sinks, mean / latest           247.5 / 285.7      271.5 / 304.9   +24 / +19
==================================  =================  ==============  =========

The lane's tree builder log shows the tree that the clock gates left::

    1.0.1  Created 194 clock buffers.  Leaf buffers 174  Path depth 7 - 7  Latency 262.3 - 287.7 ps
    1.1    Created 284 clock buffers.  Leaf buffers 257  Path depth 7 - 9  Latency 276.8 - 310.6 ps

The gated flops hang on small leaves behind their gates (most of 16 to 25
pins, where the 1.0.1 leaves drove about 40), so the tree has half again as
many leaf buffers and one more level above them. The ungated port registers
pass that level too, one more BUFx12 (``clkbuf_5_6__f``), and so ``pe`` and
the trims lose 38 ps of clock. The plan asks that the ungated tree keep its release 1.0
arrival at the port registers (``doc/plan.rst``, Clock tree, and design
review G1). The built tree does not.

Cause
-----

The core clock's 70.2 ps comes from four parts.

#. The lane's core tree follows the lane tree. ``flow/cts.tcl`` balances
   the two trees of a partition for shift mode by adding BUFx12 after the
   shorter tree's mux until its mean arrival is within 12.5 ps of the
   latest tree. The gated lane tree's mean rose by 24 ps (236.9 to 263.6 ps
   at the flow's estimate, 247.5 to 271.5 ps flat), while the lane's own
   core tree became one level shorter in the smaller partition. The chain
   grew from two buffers to five, +70.4 ps, and the lane's core tree from
   the pin rose by 47.9 ps. Of that, 24 ps follow the lane tree. About 22 ps
   are the step of one 23.5 ps buffer, because the chain stopped 10.6 ps
   short of the lane tree's mean in 1.0.1 and went 11.9 ps past it in 1.1.
#. The top's tree builder balances the top's own registers against the
   partition pins plus the lane view's core tree. The view's
   ``max_clock_tree_path`` on ``core_clk`` rose by 42 ps (225.0 to 267.1 ps
   rise at its smallest slew), so the top's own sinks were delayed to
   match. Their mean rose by 69 ps. The delay is made with chains of
   single-fanout tree buffers, five of them (145 ps) on the path to
   1.0.1's latest top sink in ``u_align``.
#. The trunk from the top's mux to the partition pins has one more buffer
   level (four to five BUFx12 to ``u_lane1``), +7 to +18 ps a pin, although
   the die is 15.4 um narrower. The top tree's depth went from 6 to 13
   levels to 7 to 15 and its leaf buffers from 124 to 129. We did not find
   out why the builder chose the extra level. The stage delays on the trunk
   are no slower than in 1.0.1 (its slowest stage went from 57.9 to 51.0 ps),
   so we see no sign that the wires, the M7 straps of the new grid or the
   layers slowed it.
#. The top's own latest sink now lies 30.6 ps past their mean (11.8 ps in
   1.0.1), in ``u_hist`` behind its clock gate, where one tree buffer drives
   45 fF at a 62 ps slew. The flat figure is therefore 11.9 ps past the
   latest lane sink, where in 1.0.1 it was that sink.

In numbers, +70.2 ps = +9.8 ps of trunk (lane 0's pin in 1.0.1 against lane
3's in 1.1) + 48.5 ps inside the lane (24.7 ps of the lane tree's mean,
22.3 ps of buffer step, 1.5 ps of spread) + 11.9 ps of the top's own spread.
The buffer cell (BUFx12 in LVT), the NDR (half) and the clock tree
settings are the same in both releases. ``git diff dabf30b db6bbf7`` changes
no clock setting. In the flow it changes the outlines, the grid, the scan
stitching and the ECO's slew repair.

Fix
---

The cause is in the flow. The balance buffers serve shift mode only, where
``scan_clk`` drives both trees of the partition, yet they stand after the
mux and so count in the functional ``core_clk`` insertion. In the functional
mode the two clocks are asynchronous, and every crossing between them is
bounded with ``-ignore_clock_latency``. If the chain stands in the mux's
``scan_clk`` input instead, shift mode keeps its balance and the functional
core tree loses the chain. The change below was run through a layout of
both levels (see Layout trial) but is not in the release, which keeps the
1.1 layouts::

    --- a/flow/cts.tcl
    +++ b/flow/cts.tcl
    @@ -213,7 +213,7 @@
     
     # trees balanced for shift mode
     # In shift mode scan_clk drives every tree of the level through its mux, so a tree that is
    -# shorter than the latest one gets buffers after its root until their mean arrivals meet.
    +# shorter than the latest one gets buffers until their mean arrivals meet.
     set latest 0
     foreach clock [all_clocks] {
       set latest [expr {max($latest, [mean_clock_arrival [get_name $clock] SS])}]
    @@ -226,6 +226,7 @@
           set cell [get_cells -of_objects $load]
           if {[get_full_name $cell] in [lmap root $roots { get_full_name $root }]} {
             set root_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    +        set mux $cell
           }
         }
       }
    @@ -237,6 +238,32 @@
         estimate_parasitics -placement
       }
       puts [format "%s tree: mean arrival %.1f ps, latest tree %.1f ps" $name [mean_clock_arrival $name SS] $latest]
    +
    +  # The balance serves the shift mode only, so the buffers move from the mux output to its
    +  # scan_clk input. Left on the output they count into the functional core_clk insertion,
    +  # and the top's tree builder then delays its own registers to match the partition's tree.
    +  set count [expr {$step - 1}]
    +  if {!$count} { continue }
    +  set balance [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${name}_balance*]
    +  foreach inst_name $balance {
    +    set inst [$block findInst $inst_name]
    +    set input_net [[$inst findITerm A] getNet]
    +    set output_net [[$inst findITerm Y] getNet]
    +    foreach load [$output_net getITerms] {
    +      if {[$load getInst] eq $inst} { continue }
    +      $load disconnect
    +      $load connect $input_net
    +    }
    +    odb::dbInst_destroy $inst
    +    odb::dbNet_destroy $output_net
    +  }
    +  set scan_pin [get_pins -of_objects $mux -filter "name == B1"]
    +  for {set index 0} {$index < $count} {incr index} {
    +    insert_buffer -buffer_cell $clock_buffer -load_pins $scan_pin -buffer_name ${name}_shift_balance -net_name ${name}_shift_balance
    +  }
    +  estimate_parasitics -placement
    +  puts [format "%s tree: %d balance buffers moved to %s, functional mean arrival %.1f ps" $name $count \
    +    [get_full_name $scan_pin] [mean_clock_arrival $name SS]]
     }
     
     # inputs captured on the falling edge

We tried the move alone on the 1.1 lane's saved ``5_1_cts.odb``, in memory
and without writing it. The functional ``core_clk`` mean at the flow's
estimate fell from 271.0 to 163.3 ps, the lane tree stayed at 263.6 ps, and
in shift mode the register ``u_stream.u_decision.read_data_q[4]`` saw
``scan_clk`` at 497.6 ps against 489.9 ps before.

Estimated gain, from the 1.1 figures:

* The lanes' core sinks come 119.6 ps earlier at SS flat (the five
  buffers), so the lane's core tree from the pin falls from 287.4 to about
  168 ps. The plan gives that tree 200 ps, which neither release kept.
* The lane view's core tree falls by about the same, and the top's builder
  then has less to match. If the top's own tree can follow, the flat
  insertion falls to about 427 ps (546.2 less 119.6), 173 ps inside the
  limit. How far the top's own registers can come down was not measured,
  so 427 ps is an estimate. The trunk (243 to 246 ps) and the lane's core
  tree without the chain (about 168 ps) put the lane sinks near 415 ps.
* In release 1.0.1 the lanes' core sinks would have come 49.2 ps earlier
  the same way (two buffers).
* ``pe`` and the trims gain nothing. The lane clock keeps its tree.

We found no cheap fix for ``pe``. The lost 38 ps are the extra level of the
gated lane tree. Keeping the ungated tree at its 1.0 depth needs the gated
branches built on their own below the gates, as the plan describes, or a
leaf size that keeps the level count. Neither was tried, and neither gain
can be read from these figures. A change of ``clock_balance_step`` gains
little. At the flow's estimate the fifth buffer left the core tree 6.8 ps
past the lane tree, where four would have left it about 17 ps short, so the
loop already took the nearest count.

Layout trial
------------

The change was then laid out in a clone of ``7304e6c`` with the 1.1 build
folder copied in, so synthesis, floorplan, scan and placement were reused
and both levels were redone from the clock tree at eight threads. Three
runs were made. The flow's ECO report gave:

=====================================  ===============  ===============
Run                                    lane setup/hold  top setup/hold
=====================================  ===============  ===============
release 1.1                            +20.9 / +13.1    +42.3 / +11.9
A: the move alone                      +12.2 / +13.0    +7.8 / +11.7
B: A, top ``setup_margin`` 20          same as A        +25.0 / +10.8
C: B, lane ``setup_margin`` 15         +28.1 / +13.0    +36.0 / +7.7
=====================================  ===============  ===============

Run A lost 9 ps in the lane on an unrelated FFE path and 34 ps at the top
on the functional bound of a static scan output, both from the changed
placement and repair around the new trees::

    0.00    0.00 ^ u_lane1/lane_clk (rxdsp_lane)
  601.01  601.01 v u_lane1/scan_out[2] (rxdsp_lane)
   23.31  624.32 v rebuffer3190/Y (BUFx6f_ASAP7_75t_SL)
   26.10  650.42 v rebuffer6518/Y (BUFx12f_ASAP7_75t_SL)
   36.51  686.93 v output5234/Y (BUFx6f_ASAP7_75t_SL)
           7.82   slack (MET)   scan_out[18], max_delay 700

Repair margins of 20 ps at the top and 15 ps in the lane won that back.
On run C, sign-off's slack, clocks and electrical checks
(``--only slack,electrical,clocks``) and ``make check-clocks`` gave:

=================================================  ==============  ==============
Figure (SS unless named)                           release 1.1     run C
=================================================  ==============  ==============
flat ``core_clk`` insertion (check-clocks)         546.2 ps        385.6 ps
flat ``core_clk`` skew                             38.7 ps         27.7 ps
SRAM clock pins, latest                            627.5 ps        445.7 ps
lane trees, flat insertion                         304.9 ps        305.1 ps
lane ``core_clk`` mean arrival (sign-off)          264.9 ps        156.1 ps
top ``core_clk`` mean arrival (sign-off)           487.6 ps        345.6 ps
lane setup / hold (sign-off)                       +21.8 / +12.0   +33.2 / +12.8
top setup / hold (sign-off)                        +42.4 / +6.7    +36.1 / +10.0
top electrical                                     pass            fail
=================================================  ==============  ==============

The flat insertion fell by 160.6 ps, more than the 119.6 ps estimated,
because the top's own tree followed the lane view down (the tree builder
reported 9 levels at its deepest, against 15). The lane and the top passed the slack and clocks checks, but
the top failed the electrical check on 39 scan enable pins in one lane's
alignment history::

    fail slew/func/SS: 39 pins over; worst
      u_align.g_lane[1].u_lane.history[24]$_DFF_P_/SE 0.33 ns (at most 0.32)

So the fix gains what was estimated and more, but it is not cheap here. It
needs repair margins that 1.1 did not have, a slew repair of the top's
scan enable tree that the flow does not yet make, and then a full
sign-off of two new layouts, which this release had no time for. Release
1.1.1 keeps the 1.1 layouts, and the change with the two margins is left
for the next release that rebuilds the layouts.

Not checked
-----------

The trial ran only the slack, electrical and clocks checks of sign-off, so
its drop, power, routing, DRC, LVS, equivalence, crossings and Gray bus
checks are unknown. In the analysis above SS and FF were loaded, TT was not. We
did not find why the top's trunk gained a level (the builder's level choice
was not traced) or why the ``u_hist`` branch is 30 ps late.
The mean and latest arrivals here are late arrivals, while
``check_clocks.tcl`` takes the mean from the middle of early and late, so
the means differ slightly from its skew figures.

Commands
--------

::

    # both builds, B=/var/cache/rxdsp/release101build or /var/cache/rxdsp/rel11build
    FLOW_HOME=/opt/orfs/flow FLOW_DIR=$PWD/flow LEVEL=rxdsp CORNER=SS MODE=func \
      PARTITION_NETLIST=$B/rxdsp_lane/6_final.v PARTITION_PARASITICS=$B/rxdsp_lane/6_final.spef \
      TOP_NETLIST=$B/rxdsp/6_final.v TOP_PARASITICS=$B/rxdsp/6_final.spef \
      SDC_FILE=constraints/rxdsp.func.sdc TPRAM_VIEWS=$PWD/views/tpram_64x64 THREADS=1 \
      $PNR_SHELL scripts/clock_split.tcl

``PNR_SHELL`` is the place-and-route shell of ``tools/flow.mk``. A session
took 40 s on one thread, and the plain OpenROAD session 8 minutes on two.
