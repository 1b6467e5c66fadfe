grid-1: the top's power grid redesigned from its drop
======================================================

The top of release 1.0.1 read a static drop of VDD 2.489% and VSS 2.139%
against its 2.5% share (signoff-top-7), worst at the middle of lane 2. We
took the drop apart on that layout, changed the top's grid in
``flow/rxdsp.cfg.tcl`` and the bump writer in ``flow/floorplan.tcl``, and
rebuilt the top alone from its floorplan on the 1.0.1 netlist and the
1.0.1 lane views, at four threads. The lane's grid is unchanged: its
floorplan, rebuilt with the new ``floorplan.tcl``, is byte for byte that of
1.0.1.

Where the drop was
------------------

The sign-off drop check puts each partition's current, 27.09 mW from the
lane's own power check, at the middle of each of its 23 M6 pins per net.
In 1.0.1 the M7 pitch (10.8 um) did not divide the partition step, so the
nearest VDD straps stood 5.4 um either side of lane 2's middle, and 4.1 and
6.7 um from lane 0's. Each 0.288 um pin carried 0.5 to 1.3 mA each way over
that run (7.1 ohm), about 5.5 mV of the 17.4 mV at lane 2's worst pin. From there M7 ran
up to 15 um to the net's M8 rows, two per 40 um, and the 1.6 um M8 rows
carried the current to the bump columns.

To see which layers carry the drop, we reran the check's own setup with one
group of layers at no resistance. Worst drop of each net over the die, in %:

===========================  ==============  ==============  ==============  ==============
Layers made ideal            VDD, 1.0.1      VSS, 1.0.1      VDD, grid-1     VSS, grid-1
===========================  ==============  ==============  ==============  ==============
none                         2.489           2.139           1.073           1.151
M9                           2.223           2.107           0.839           0.775
M8                           1.560           1.551           0.719           0.896
M7                           1.700           1.499           0.727           0.702
V6, V7 and V8                2.380           2.053           0.994           1.051
M6 (the partitions' pins)    0.839           1.082           0.470           0.642
M5 and V5                    2.496           2.125           0.868           0.818
M1 to M4 and V1 to V4        2.387           2.116           0.842           0.800
===========================  ==============  ==============  ==============  ==============

In 1.0.1, M8, M7 and the pins' run took most of it. With ideal M6 the lanes
fall below 0.5% and the worst point moves to the north strip's SRAMs.

Candidates
----------

Each candidate grid replaced the grid of the routed 1.0.1 layout, and the
check's setup was rerun with the same instance power and bump points:

====================================================================  =====  =====
Grid                                                                  VDD %  VSS %
====================================================================  =====  =====
1.0.1                                                                 2.489  2.139
M8 and M9 2 um every 8 um per net, M7 as in 1.0.1                     1.414  1.357
the same, M7 every 10.368 um, a pair astride each partition's middle  1.070  1.149
the same, M7 every 5.184 um                                           0.874  0.899
M9 2 um at the bump columns only (40 um), M8 and M7 as chosen         1.132  1.303
M8 2 um at the bump rows only (40 um), M9 and M7 as chosen            2.561  2.773
====================================================================  =====  =====

M8's pitch matters most, because it sets how far M7 runs. Halving the M7
pitch gained only 0.06 points at the lanes and 0.2 at the SRAMs, so M7
keeps the density of 1.0.1 and only moves onto the partitions' middles. A
dense M9 gains 0.06 and 0.15 points, and it also keeps a strap of each net
within 4 um of any bump site that integration may give us. We took the
third row.

The grid
--------

The M7 pitch is the partition step over 11, and its offset is derived from
the partition's place and size, so a new outline keeps the pairs centred.
M8 and M9 straps are 2.0 um wide, the most that the deck allows (M8.W.5 and
M9.W.5, and M8's MAXWIDTH), 2.0 um apart, above the LEF's 1 um wide-metal
spacing. The per-net pitch of 8 um divides the 40 um bump pitch and puts
the two nets 4 um apart, so every bump site of 1.0.1 lies on the centre of
a strap of its net. The floorplan now writes a bump where the centres of a
net's M8 and M9 straps fall on that net's lattice (every 40 um from the
core's corner, offset 10 um for VSS and 30 um for VDD), and the straps
between carry none. ``build/rxdsp/bumps.toml`` is byte for byte that of
1.0.1, and ``make check-bumps`` and ``make case-bumps`` pass.

Width and pitch in um, share of the layer per net, and cuts in each array:

=====  ================================  ========================  ============  =============
Layer  1.0.1                             grid-1                    Share, 1.0.1  Share, grid-1
=====  ================================  ========================  ============  =============
M5     0.120 wide, 2.16 pitch            the same                  5.6%          5.6%
M6     0.288 wide, 4.32 pitch            the same                  6.7%          6.7%
M7     0.544 wide, 10.8 pitch            0.544 wide, 10.368 pitch  5.0%          5.2%
M8     1.6 wide, two rows every 40       2.0 wide, 8 pitch         8.0%          25%
M9     1.6 wide, 40 pitch                2.0 wide, 8 pitch         4.0%          25%
V6     28 cuts at each pin crossing      the same
V7     147 cuts, 2 arrays a strap in 40  182 cuts, 5 arrays
V8     196 cuts                          306 cuts
=====  ================================  ========================  ============  =============

Results
-------

``signoff run signoff/rxdsp.toml --only ir`` on the rebuilt top (31
minutes)::

    PASS  ir           2 of 2 items passed, 1877 s
    drop/VDD 1.073 % (at most 2.5), 7.51 mV at u_align.g_ram[3].u_ram.u_ram (493.668, 153.408)
    drop/VSS 1.151 % (at most 2.5), 8.06 mV at u_align.g_ram[1].u_ram.u_ram (174.312, 152.928)

The run counted each partition at 27.09 mW, from a ``--only power,ir,lvs``
run of the 1.0.1 lane on the same lane GDS, which also read the lane's own
drop as before (VDD 0.142%, VSS 0.168%). Total power was 186 mW.

===================================  ===========================  ===========================
Worst drop                           1.0.1 (signoff-top-7)        grid-1
===================================  ===========================  ===========================
VDD                                  2.489%, lane 2               1.073%, SRAM ``g_ram[3]``
VSS                                  2.139%, lane 0               1.151%, SRAM ``g_ram[1]``
lanes 0 to 3, VDD                    2.11, 1.91, 2.49, 2.11%      0.64, 0.78, 0.87, 0.85%
lanes 0 to 3, VSS                    2.14, 1.34, 1.84, 1.47%      0.82, 0.70, 0.49, 0.54%
lanes at 21.67 mW (20% less)                                      VDD 0.70%, VSS 0.66% at most
===================================  ===========================  ===========================

The worst points now lie at the deskew SRAMs in the north strip, whose
assumed power does not move with the lane's, so a lane that draws 20% less
lowers the lanes' drop but not the worst figure.

Routing and checks, against the 1.0.1 layout:

==========================================  ==============  ==============
Figure                                      1.0.1           grid-1
==========================================  ==============  ==============
gcell edges over adjusted capacity, first   10              19
the same, after repair                      15              49
M7 global route usage                       2.84%           3.15%
router violations                           0               0
setup WNS, flow                             +44.7 ps        +44.9 ps
hold WNS, flow                              +9.5 ps         +6.1 ps
setup slack, sign-off                       +44.8 ps        +44.9 ps
hold slack, sign-off (FF)                   +7.4 ps         +6.0 ps
==========================================  ==============  ==============

Every edge over its adjusted capacity still has free tracks, none is on M7,
and all lie on the horizontal layers in the north strip around x = 244, 264
and 308 um, where 1.0.1 had its own. The 1.0.1 grid rebuilt at four threads
from the same netlist gave 10 and 15 again, so the rise comes with the new
grid, through placement rather than M7. Sign-off's ``routing``, ``grid`` and
``macros`` checks pass (opens, shorts and the LEF's rules with the grid's
wires included). ``--only drc`` passes (54 minutes, 191 of the die's 952
windows): its 212,608 markers lie in the 15 classes that stock blocks break
too, 77,264 of them V7.M8.AUX.2 at the V7 arrays, and none on M8, M9 or V8.
``--only slack,electrical`` passes in both modes at every corner. The worst
hold is ``u_lms.init_active`` to ``u_lms.read_address[3]`` at FF.

The flow runs no drop analysis of its own, so M8 and M9 need no
``set_layer_rc`` there.

Not checked
-----------

The lane's new RTL, the other timing checks (clocks, port budgets and
flat timing), LVS, antennas, the bench and the power check as a figure of
its own. The SRAM power is the assumed figure and the partition's power that of
its 1.0.1 run, so these drop figures are estimates.

Note that a ``--only ir`` run of the top with no sign-off report of the
partition on the same GDS counts the partitions at 0 mW without a note: a
first run here read VDD 1.68% and VSS 2.05% on the 1.0.1 layout at 77 mW.

In release 1.1
--------------

These runs were made on the 1.0.1 outline. With the outline derived again
for the gated lane (partition step 110.592 um), an eleventh of the step no
longer falls on the M7 track grid, so the release takes a twelfth (9.216 um,
144 tracks) with the same pair astride each partition's middle. On that
layout, with the lanes at 22.67 mW, the sign-off's drop is VDD 0.819% and
VSS 0.934% (release-1-1).
