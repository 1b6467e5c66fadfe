route-top-1: first clock tree and routing of the top
====================================================

The top went through the clock tree, routing, ECO and finish stages on the
views of the routed lane (route-lane-1), and then through sign-off's timing
and layout checks. Figures rest on the SRAMs' typical views and on the
partition's Liberty views, so they are estimates.

Clock tree
----------

``core_clk`` climbs the middle channel from its mux at the south edge. The
16 SRAM clock pins are held off the tree while it is built and are hung on
the nearest leaf of their own clock afterwards, each leaf through one BUFx12
of its own beside it. The partitions' ``core_clk`` pins are balanced by the
clock tree delay that their views give (237 to 289 ps at SS).

Round 1: congestion and pin access
----------------------------------

The first global route overflowed on 27,213 gcell edges::

    [INFO GRT-9011] Tightest area (265.6, 1.1) (267.9, 3.4) um: 302% of what detailed routing can fill

The congestion map put every hot edge on the bottom row, carrying
``lane0_sample`` and its neighbours sideways. Placement had given the 724
ports that pass straight up to a partition a buffer each, and with the
partitions on the core's bottom edge those buffers could only stand in the
channels. We first left those ports unbuffered; global routing then had 31
tracks over on 31 edges and no edge short of tracks.

Detailed routing then stopped on pin access::

    [ERROR DRT-0073] No access point for u_lms.g_ram\[1\].u_ram.u_ram/rd_out[0] (fakeram7_256x32).
    1120 pins have none

The SRAMs' M4 pins sit on a 0.048 um grid from their origin, and an origin
on the row grid from 1.08 um lies half a track off. The floorplan now takes
each SRAM down to the nearest row whose origin is on the M4 track grid (at
most seven rows).

Round 2: sign-off
-----------------

The top routed with no router violation and met timing in the flow. Sign-off
found::

    fail slew/func/SS: 4 pins over; worst u_lane3/scan_clk 0.4168 ns (at most 0.3199)
    fail port_buffers: 625 ports meet logic with no buffer or pad between: lane0_pe[0], ...
    fail output_setup/shift/SS: -0.011699 ns (at least 0), u_lane3/pe[7] to lane3_pe[7]
    fail slew/func/TT: 149.06 ps (at most 60), u_lms.config_read_data[29]$_DFFE_PP_/CLK; 20 of 3257 pins over
    fail drop/VSS: 2.9453 % (at most 2.5), 20.6 mV at u_align.g_ram[1].u_ram.u_ram (174.312, 152.928)

The clock slew came from one leaf that drove three SRAM clock pins over 40 to
60 um of wire besides its own registers, which is why the SRAMs now get a
buffer of their own. Sign-off wants a buffer at every port, pass-through ones
too, so the partitions now stand eight rows (2.16 um) above the core's south
edge, as the plan has them, and every port gets its buffer in that strip.

Round 3
-------

The RTL of commit ``dd41c01`` feeds the partitions' ``scan_clk`` pins from
behind the top's root mux. Their views join the functional and shift arcs,
so in the functional mode the timer took ``core_clk`` through the shift arcs
(``u_lane0/scan_clk`` to ``pe``, 921 ps). The flow holds those four pins at 0
in the functional mode; the top's functional SDC needs the same line.

=========================  ==============  ==============  ==============
Figure                     round 1         round 2         round 3
=========================  ==============  ==============  ==============
global route overflow      27,213 edges    0               0
router violations          stopped         0               0
setup WNS (flow)           not reached     +19.2 ps        +3.4 ps
hold WNS (flow)            not reached     +8.9 ps         +9.7 ps
ECO                        none            28 ends, clean  9 nets, clean
cell area                  48,649 um2      49,141 um2      48,999 um2
=========================  ==============  ==============  ==============

Sign-off of round 3 passes electrical (every port buffered, no slew over),
placement, grid, macros, parasitics, corners and power. Slack fails only on
the shift arcs that the committed functional SDC still lets ``core_clk``
through::

    fail output_setup/func/SS: -0.4138 ns (at least 0), u_lane0/pe[7] to lane0_pe[7]; 152 of 399 endpoints miss

The rest of that run::

    fail input_delay/func: lane0_sample[0], ... and 601 more: [-0.6282, -0.2482] ns against the mean clock arrival at SS
    fail output_delay/func: lane0_pe[0], ... and 89 more: [0.6282, 1.048] ns against the mean clock arrival at SS
    fail drop/VSS: 2.9524 % (at most 2.5), 20.7 mV at u_align.g_ram[1].u_ram.u_ram (174.312, 152.928)
    figures: ... setup_slack_ns=-0.4138 hold_slack_ns=0.009466 ... power_mw=78.337
    SIGNOFF FAIL rxdsp (not signed off): 11 passed; failed: ir, slack, sdc

The lane budgets at the top were counted from the clock at the port in round
2 and are now measured against a mean arrival of 628 ps, which only appeared
with the partitions' ``scan_clk`` pins on the core tree; the cause was not
traced. The drop sits at a deskew SRAM in the north strip and was not worked
on either.

The project's own checks on the routed levels read:

==========================  ==================================  ==========
Check                       Figure                              Result
==========================  ==================================  ==========
lane clocks, flat           281 ps insertion, 42 ps skew        pass
``core_clk``, flat          675 ps insertion, 416 ps skew       miss
Gray buses, flat, SS        12 of 24 over 150 ps (up to 185)    miss
flat timing, func SS        setup -144 ps (605 ends), hold +20  miss
flat timing, shift FF       hold -1 ps on one end               miss
pe latency, lane            within 14 edges                     pass
==========================  ==================================  ==========

The Gray buses that miss are the core-side ones, whose spread grows with the
derated depth of the core tree (800 to 1,000 ps flat).

In round 3 the tree builder also balances the partitions' ``scan_clk`` pins,
whose views carry 349 to 426 ps of tree inside, against the registers. That
takes the whole tree later: the partitions' ``core_clk`` pins are reached at
365 ps, and their core registers at up to 675 ps flat, against the 600 ps
limit. The next step is to hold those pins off the tree like the SRAMs and
feed them from near the root through buffers of their own, and to bring the
partition's own ``scan_clk`` insertion towards that of its functional trees.
Neither was done in this run.

Not checked
-----------

DRC, LVS, the levels check and the bench were outside these runs. The IR
drop at the SRAMs was not worked on.
