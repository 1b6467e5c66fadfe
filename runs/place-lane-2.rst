place-lane-2: lane partition with two FFE taps
==============================================

With ``FFE_TAPS`` at 2, synthesis gave 38,898 cells of 5,789 um2. We derived
the outline again for 58%: 370 rows by 1,850 sites, a core of 99.9 um square
and a die of 102.06 um. The outline is now fixed under the top. The RTL was
still settling during the run, and the last netlist (commit ``cea41a3``) has
37,617 cells of 5,654 um2 and 7,346 registers, which starts the core at 56.6%.
The floorplan check allows two points either way before the outline is
derived again.

Results
-------

==================================  ===============  ===============
Figure                              38,898 cells     37,617 cells
==================================  ===============  ===============
setup WNS at SS, ideal clocks       -18.6 ps         -5.5 ps
setup TNS                           -24.2 ps         -5.5 ps
hold, worst slack                   +25.0 ps         +25.5 ps
cell area after repair              6,717 um2 (67%)  6,575 um2 (66%)
crowded die area (router estimate)  72%              67%
==================================  ===============  ===============

The worst path of the first netlist was the record buffer's write decode, a
fan-out of 21 from the Gray write pointer to the storage enables. After the
RTL moved the skew correction a stage earlier, the worst path is the front
end's ``early[10][9]`` at -5.5 ps, the only failing endpoint. Both are left to
timing repair after the clock tree.

Scan stitched 15 chains of 471 or 472 flops in ``lane_clk`` and one of 328 in
``core_clk``. A probe of the rule that no chain may end on a synchronizer's
first stage found all 39 first stages of the netlist and no other flop.

The early sign-off run on the placed DEF passed lock, placement (taps),
constrained, exceptions and sdc (SIGNOFF PARTIAL), with 29,894 endpoints timed.

Power grid
----------

``check_power_grid`` finds every shape of VDD and VSS connected. A first
static drop estimate, fed at the M6 supply pins at the typical corner, with
20% input activity and ideal clocks (11.7 to 11.9 mW), reads:

=======================  ========  ========
Netlist                  VDD       VSS
=======================  ========  ========
38,898 cells             0.40%     0.49%
37,617 cells             0.76%     0.52%
=======================  ========  ========

The worst drop sits in the top rows beside the north pins, where the buffer
storage is densest, and the average drop is below 0.02%. That is at or over
the partition's share of 0.5% before the clock tree adds its power. Halving
the M5 strap pitch to 1.08 um brought the first netlist to 0.33% and 0.35%,
but cost 19 ps of setup and raised the crowded die area from 72% to 79%, so
we kept the 2.16 um pitch until the first power run gives the real current.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on the placed DEF. We ran it once on a
copy with two sample pins swapped and chain 5 cut from its input::

    FAIL  lane_clk .. trim_value[7] west to east within 2.0 .. 104.92 um
    FAIL  chain 5: 0 flops, at most 1000 (chain ends without its output)
    FAIL  every scan flop on a chain (489 not)
    3 failed

and on a missing DEF, where it stops with an error and exit code 1.

Not checked
-----------

Clock trees, routing, the power grid's drop and the shift mode.
