ir-1: where the top's static drop sits, on the 1.0.1 layouts
=============================================================

Release 1.0.1 signs the top off with a static drop of 2.489% on VDD and
2.139% on VSS against its 2.5% share, and the lane with 0.142% and 0.168%
against 0.5%. This record splits those drops by layer and via along the path
that feeds the worst node, so that the top's grid can be redesigned where the
drop is. The layouts are those of release-1-0-1 (the same as signoff-lane-10
and signoff-top-7). The sign-off report gives::

    rxdsp       drop/VDD  2.4886 % (at most 2.5), 17.4 mV at u_lane2 (333.99, 55.884)
    rxdsp       drop/VSS  2.1394 % (at most 2.5), 15 mV at u_lane0 (105.894, 55.5)
    rxdsp       note      static, with ideal supplies: VDD at the 280 points of power.sources; VSS at the 280 points of power.sources
    rxdsp_lane  drop/VDD  0.14171 % (at most 0.5), 0.992 mV at clkbuf_leaf_19__07356_ (18.684, 90.45)
    rxdsp_lane  drop/VSS  0.16786 % (at most 0.5), 1.18 mV at clkbuf_leaf_4__07355_ (46.386, 95.58)
    rxdsp_lane  note      static, with ideal supplies: VDD over its 23 pin shapes on M6; VSS over its 23 pin shapes on M6

The top's grid
--------------

The floorplan (``flow/floorplan.tcl`` with the ``strap`` settings of
``flow/rxdsp.cfg.tcl``) builds the top's grid as below. Figures are per net;
VDD and VSS straps alternate on every layer. The share is the strap width over
its pitch, which is the part of the layer that one net takes.

=====  ==========  ==========  ==============  =====  ======================================
Layer  Direction   Width (um)  Pitch (um)      Share  Connection downwards
=====  ==========  ==========  ==============  =====  ======================================
M1/M2  horizontal  0.018       0.54 (rails)    3.3%   cell rows
M5     vertical    0.120       2.16            5.6%   M2 rails, SRAM M4 pins
M6     horizontal  0.288       4.32            6.7%   M5
M7     vertical    0.544       10.80           5.0%   M6 straps and partition M6 pins, V6 arrays of 4 x 7 cuts
M8     horizontal  1.600       20 (two rows    8.0%   M7, V7 arrays of 21 x 7 cuts
                               per 40 um)
M9     vertical    1.600       40              4.0%   M8, V8 arrays of 14 x 14 cuts
=====  ==========  ==========  ==============  =====  ======================================

M9 has 14 straps per net (VDD at x = 31.08 + 40k, VSS at 11.08 + 40k). M8 has
a bump row every 40 um per net (VDD at y = 31.08 + 40k, VSS at 11.08 + 40k)
and one row without a bump 10 um below each (VDD at 21.08 + 40k, VSS at
1.08 + 40k), so the two M8 rows of a net are not evenly spaced. A bump sits at
each crossing of a net's M9 strap and bump row, and sign-off feeds it as five
1.6 um squares 4 um apart along the M9 strap, 280 points per net. Each lane
partition brings 23 M6 pin straps per net, 0.288 um wide across its whole
width at a 4.32 um pitch, which ten M7 straps per net cross with V6 arrays. In
the lane, M1 and M2 rails, M5 and M6 straps are as in the top and the M6
straps are the pins. With the kit's sheet resistances, a strap costs
1.32 ohm/um on M6, 0.74 ohm/um on M7 and 0.25 ohm/um on M8 and M9. A V6
array is 0.29 ohm, a V7 array 0.06 ohm and a V8 array 0.03 ohm.

Method
------

The sign-off's ``ir/NET.voltage.csv`` holds only the voltage at each
instance's supply terminal, all marked M1, the lanes included, so it has no
grid node by layer. ``ir/NET.current.csv`` holds every resistor of the grid
with the layer and position of both its nodes and its current, but no
voltage. So we ran the same analysis ourselves, in OpenROAD, with
``scripts/ir_layers.tcl``: the same DEF and LEFs, each instance's power from
the sign-off's ``power/instances.tsv``, 27.09 mW per lane (the lane run's
figure) and the assumed 3 mW per 64x64 and 2 mW per 256x32 SRAM on top of
their Liberty power, the 280 bump points per net of
``build/rxdsp/bumps.toml``, and the kit's sheet and cut resistances that the
sign-off's run sets. Its voltage files are byte for byte equal to the
sign-off's for both nets, and so are its worst drops (17.4 mV VDD, 15.0 mV
VSS; lane 0.992 mV and 1.17 mV), so the layer figures below are those of the
signed-off model. OpenROAD's IR drop heat map gives the worst node drop of
each 0.1 um bin on each layer. ``scripts/ir_path.py`` then starts at the
worst node and walks towards the supply over the sign-off current file's
resistors, at each node taking the resistor with the most current whose far
node has less drop, and adds the drop of each layer and via level along that
path.

Which tool gave which figure: the worst drops and their places are the
sign-off report's; the currents are the sign-off's ``current.csv``; the
drop of each grid node by layer is our OpenROAD run (analyze_power_grid,
4 threads, about 5 minutes per net for the top and 1 minute for the lane).

How the top loads a partition
-----------------------------

At the top each lane is an abstract. The solver puts the lane's whole current
(27.09 mW at 0.7 V, 38.70 mA) onto one node per pin strap, at the middle of
the strap (x = 333.99 in lane 2), and nowhere else. The current file shows it:
the 46 M6 segments that end at those 23 nodes carry 38.70 mA in all. So the
top's worst node of every lane is the middle of its pin straps, and the top's
figure includes the run along the partition's own M6 pin from the nearest
V6 array to that middle. In the layout the lane draws its current along the
whole strap through its M5 straps, so that part of the figure is a property
of the model, but it is the model that signs the top off.

VDD at lane 2
-------------

The main current path from the nearest bump to the worst node:

========================================  =====  =================  =========  ============
Point                                     Layer  x, y (um)          Drop (mV)  Voltage (mV)
========================================  =====  =================  =========  ============
bump point                                M9     351.08, 39.87      0.00       700.00
M9 strap at the V8 onto the M8 row        M9     351.08, 60.67      3.33       696.67
M8 row at the V7 onto the M7 strap        M8     349.95, 60.30      3.56       696.44
M7 strap at the V6 onto the lane's pin    M7     350.18, 55.88      5.63       694.37
lane's M6 pin under that V6               M6     350.18, 55.88      5.71       694.29
lane's M6 pin at its middle (worst node)  M6     333.99, 55.88      17.42      682.58
lane's own worst cell, its drop added     M1     lane 18.68, 90.45  18.41      681.59
========================================  =====  =================  =========  ============

By part, along that path: M9 3.33 mV (19.1%), V8 0.09, M8 0.14, V7 0.20,
M7 1.87 (10.7%), V6 0.08, and the lane's M6 pin 11.71 mV (67.2%). The three
via levels together carry 0.38 mV.

The path depends on which feed is taken, and the node drops do not. The node
of each layer nearest the worst node, and the worst node of each layer inside
lane 2's outline and over the whole top:

=====  ================  ==================  ===============  ==========
Layer  Nearest node      Its drop (mV)       Worst in lane 2  Worst, top
=====  ================  ==================  ===============  ==========
M9     350.34, 60.34     3.47                4.64             5.71
M8     339.15, 60.30     9.00                10.22            12.04
M7     339.38, 55.88     11.59               13.48            14.41
M6     333.99, 55.88     17.42               17.42            17.42
=====  ================  ==================  ===============  ==========

The middle of lane 2 (x = 334) lies 17 um from the VDD M9 strap at
x = 351.08 and 23 um from the one at 311.08 (lane 3's middle is 17 um from
its nearest VDD column too, lane 0's only 5 um). The M8 row over the lane's middle therefore sits
9 mV down where it meets the M7 straps next to the middle, and those straps
sit at 11.6 to 12.1 mV. The current then prefers the M7 strap under the M9
column (at x = 350.18, 5.6 mV) and runs 16 um along the lane's pin, which is
where two thirds of the drop is.

VSS at lane 0
-------------

============  =========  =====
Part          Drop (mV)  Share
============  =========  =====
M9            0.00       0%
V8            0.15       1.0%
M8            6.10       40.7%
V7            0.16       1.1%
M7            2.61       17.4%
V6            0.13       0.9%
M6 (lane 0)   5.82       38.9%
total         14.98      2.139%
============  =========  =====

Here a bump sits right on the M9 column at x = 91.08, so M9 takes nothing.
The M8 bump row carries 2.6 mA over 9.4 um to the M7 strap at x = 100.98,
4.9 um short of lane 0's middle (105.89), and takes 6.1 mV. VSS at lane 2
reaches 12.90 mV, split M8 2.32, M7 5.28 and M6 4.87 mV.

The lane's own drop
-------------------

In the lane's own run its pins are ideal, so the drop is all below M6. Along
the main path to the worst cell:

=====  ===========  ===========
Part   VDD (mV)     VSS (mV)
=====  ===========  ===========
V5     0.025        0.032
M5     0.084        0.118
V4     0.098        0.103
V3     0.143        0.150
V2     0.095        0.100
M2     0.508        0.641
V1     0.038        0.031
total  0.992        1.175
=====  ===========  ===========

Half of it is the 0.018 um M2 rail between two M5 straps, and the stacked
vias from M2 to M5 take about a third. The lane keeps a margin of 0.33 points
to its 0.5% share.

What this means for the grid
----------------------------

Vias are not where the drop is: V6, V7 and V8 together take under 0.5 mV on
every path. The drop is in strap resistance between the M9 columns and the
middle of each partition: M9 along its length where the nearest bump is
20 um away (VDD, 3.3 mV), M8 laterally from an M9 column to the M7 straps
(VSS, 6.1 mV), M7 down to the pin (1.9 to 5.3 mV), and the partition's M6 pin
from the nearest V6 to its middle (4.9 to 11.7 mV). Widening M8 and M9 about
their centres, as release 1.1 plans, will cut the first two in proportion to
the width. The M6 part is cut only by feeding the pins nearer their middle:
a VDD and a VSS M7 strap with V6 arrays over each partition's centre line
(x = 105.89, 219.94, 333.99 and 448.04 in 1.0.1) would put a via on the
node where the model loads the partition. More M7 straps over the lanes, or
wider ones, shorten the M7 part. The top's own cells reach 12.1 mV on VDD
(south edge under lane 3) and 11.1 mV on VSS (north edge among the SRAMs),
less than at the partitions.

Adding the lane's own worst drop to the top's gives 18.41 mV (2.63%) on VDD,
inside the specification's 3% but past the top's 2.5% share alone; the two
worst points are at different places in the lane, so this sum is an upper
bound in sign-off's model. No flat analysis of the top with the partitions'
grids was run.

Commands
--------

::

    # per net, top (lane: the lane's DEF, no MACRO_LEFS, MACRO_MW or BUMPS)
    B=/var/cache/rxdsp/release101build
    QT_QPA_PLATFORM=offscreen FLOW_HOME=/opt/orfs/flow NET=VDD OUT_DIR=$OUT \
      DEF=$B/rxdsp/6_final.def BUMPS=$B/rxdsp/bumps.toml \
      MACRO_LEFS="$B/rxdsp_lane/views/rxdsp_lane.lef views/tpram_64x64/tpram_64x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef" \
      MACRO_MW="rxdsp_lane 27.089644056956974 tpram_64x64 3.0 fakeram7_256x32 2.0" \
      POWER_TSV=$B/signoff/rxdsp/power/instances.tsv \
      openroad -gui -no_splash -no_init -threads 4 scripts/ir_layers.tcl -exit
    python3 scripts/ir_path.py --drops $OUT --currents $B/signoff/rxdsp/ir/VDD.current.csv --net VDD \
      --layers "M6 M7 M8 M9" --start-layer M6 --at 333.99 55.884 --box 282.96 5.40 385.02 107.46
    python3 scripts/ir_path.py --drops $OUT_LANE --currents $B/signoff/rxdsp_lane/ir/VDD.current.csv --net VDD \
      --layers "M1 M2 M3 M4 M5 M6" --start-layer M1 --at 18.684 90.45 --radius 1

The heat map dump needs the GUI module, hence ``-gui`` with the offscreen
platform. ``scripts/ir_path.py`` exits 1 on a missing file or a line that it
cannot read; ``tests/cases/ir_path/`` holds a current file with a short row,
on which it fails as ``tests/cases/ir_path/short_row.expect`` says. ``make check-cases``
runs it as ``case-ir-short-row``. The heat map keeps the worst node of each
0.1 um bin, so on M1 and M2 two nodes of one rail may share a bin; the
figures above from M5 up are single nodes.
