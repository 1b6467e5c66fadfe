=================
Integration notes
=================

rxdsp is the four-lane receive DSP of the 200G PAM4 optical module. It sits
directly north of the row of AFE slices and the FEC. Each lane takes 25
six-bit ADC samples per clock of its own CDR word clock, and returns a phase
error and gain trims to its AFE slice. The block sends 200 aligned decision
bits per ``core_clk`` cycle to the FEC, and is configured by packets from the
management processor. Port and register behaviour is specified in
``interface.rst``, and the implementation in ``plan.rst``.

The block's core is 551.99 x 165.51 um inside a 1.08 um margin, as the
placed layout has it (the LEF is the reference). Its four lane partitions stand side by side along the south
edge, with a strip of SRAMs and shared logic above them.

Pins
====

Every wide bus is on the south edge, in the order that the AFE and FEC fix.
Signal pins are on M5. The pin-order files in ``pins/``, written by the flow
from the placed design, give every pin's layer and position and are the
reference. The tables below give the order from west to east.

=======  ======================================================================
Edge     Pins, west to east
=======  ======================================================================
south    lane 0 group, ``dec_data[0]`` to ``[66]``, lane 1 group,
         ``dec_data[67]`` to ``[99]``, ``core_clk``, ``dec_data[100]`` to
         ``[133]``, lane 2 group, ``dec_data[134]`` to ``[199]``,
         ``dec_valid``, lane 3 group
north    lane 0 group, lane 1 group, ``cfg_in_*``, ``cfg_out_*``,
         ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
         ``scan_in[64]`` to ``[71]``, ``scan_out[64]`` to ``[71]``, lane 2
         group, lane 3 group
=======  ======================================================================

The decision bits leave through the three channels between the partitions,
so they sit at the channel mouths between the lane groups.

=====  ===========================================================================
Edge   Lane N group, west to east
=====  ===========================================================================
south  ``laneN_clk``, ``laneN_sample[0]`` to ``[149]``, ``laneN_sample_odd``,
       ``laneN_pe[0]`` to ``[7]``, ``laneN_trim_valid``, ``laneN_trim_index[0]``
       to ``[5]``, ``laneN_trim_value[0]`` to ``[7]``
north  ``laneN_rst_n``, ``scan_in[16N]`` to ``[16N+15]``, ``scan_out[16N]`` to
       ``[16N+15]``
=====  ===========================================================================

A lane group on the south edge spans about 98 um with a pin every 0.56 um.

AFE interface
=============

The AFE launches each sample word and ``laneN_sample_odd`` on the rising edge
of ``laneN_clk`` and holds them stable from 380 ps after that edge at the
block pin until the next rising edge. The block captures them on the falling
edge of its lane clock tree, so the capture lies half a period plus the
tree's insertion after the rising edge at the pin. The capture assumes a duty
cycle of 50% within 5%. Each 1% of error moves the falling edge by 9.4 ps, so
the constraints allow 47 ps either way on every half-cycle transfer.

``laneN_pe`` and ``laneN_trim_*`` leave registers on the same tree and are
stable at the pin for at least the last 420 ps before each rising edge.

Both windows are timed from ``laneN_clk`` at the block pin, by sign-off at
each level and flat by ``make flat-timing``. On the layouts of release 1.0
(run ``checks-7``, flat at SS and FF) the sample capture has at least 44.8 ps
of setup slack and 193.7 ps of hold slack, and ``pe`` and the trims at least
77.0 ps of setup slack and 176.9 ps of hold slack. A gain trim is one cycle
of ``laneN_trim_valid`` with its index and value.

The AFE slice as the block assumes it is given by three views in
``views/afe/``. ``rxdsp_afe.lef`` and ``rxdsp_afe.lib`` are written by
``scripts/gen_afe_views.py`` from the pin-order files, and
``tests/afe/check_afe_views.sh`` fails when the committed views differ from
its output. The macro ``rxdsp_afe`` is 102.06 x 40 um, as wide as a lane
partition, with its signal pins on M5 along the north edge and its supply
stripes on M8. Slice N is placed at x = 54.864 + 114.048N um with its north
edge against the block's south edge, so every pin lies straight under the
block pin of the same name (``clk`` under ``laneN_clk``, ``pe[0]`` under
``laneN_pe[0]``). The Liberty view is at the typical corner. It launches
``sample`` and ``sample_odd`` 380 ps after the rising edge of ``clk`` at its
largest load (10 fF), and needs ``pe`` and ``trim_*`` 420 ps before that
edge with no hold time. It holds only the latest launch, so a hold check of
the sample capture must take the earliest launch (0 ps) from the block's
constraints. ``rxdsp_afe_model.sv`` is the testbench's model of one slice.
It takes the lane clock as an input (``lane_clk``) where the slice drives
``clk``, has no ``pe`` input, and adds ports for the stimulus and for the
trims that it has applied.

Clocks
======

================  ==========  ===============================================
Clock             Frequency   What integration provides
================  ==========  ===============================================
``core_clk``      1.0625 GHz  the host transmit PLL, locked to lane 0
``laneN_clk``     1.0625 GHz  the CDR word clock of lane N, forwarded with its
                              samples
``scan_clk``      100 MHz     shift clock, used only with ``scan_mode`` at 1
================  ==========  ===============================================

The lane clocks are mesochronous with ``core_clk``. They have the same
frequency but a wandering phase, so the block treats them as asynchronous to
the core and to each other. Each lane's elastic buffers take at least 4 words (3.8 ns)
of wander either way from their start, or from the last ``RECENTER``, and the
deskew takes 55 ns of skew between lanes. ``core_clk`` must be locked to lane
0 so that the long-term frequencies match. Software should write ``RECENTER``
once the CDRs have locked.

``core_clk`` has 600 ps of insertion from the block pin to the block's
registers. The budgets of ``dec_*`` (470 ps) and ``cfg_*`` (520 ps) count from
that arrival, so the chip's clock tree must bring ``core_clk`` to the FEC and
to the management interface registers at the same time as to the block's
registers. The lane clock budgets, in contrast, hold against the clock at the
pin as the AFE sees it, as described above.

Resets
======

``core_rst_n`` and ``laneN_rst_n`` are asynchronous and active low. Each must
be held low for at least 16 cycles of 941 ps (15.1 ns), and any order of
assertion and release is allowed. The clocks that a reset clears must run
while it is held. A lane reset needs ``laneN_clk`` and ``core_clk``, and a
core reset needs ``core_clk`` and all four lane clocks, because it also
clears the lane side of every elastic buffer. A lane whose clock is not
running (its CDR has not locked, for example) must therefore be kept in lane
reset until 16 cycles after its clock has started. After a core reset,
``cfg_in_ready`` stays low for the 256 cycles in which the RAMs are
initialized, and every lane is then reloaded with its coefficients.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with straps on M8 and M9.
Its static IR drop share of 2.5% at the top assumes bumps every 40 um on M9
over the whole block, each modelled as a pad-sized source. This bump map is an
assumption and integration is to confirm it. A first estimate of the block's
power is 72 to 144 mW, including 28 mW for the 12 SRAMs, and the first power
run on the workload replaces it.

Views
=====

The Makefile builds every view from a clean checkout.

=====================  =============================================================
View                   Content
=====================  =============================================================
GDS                    the block's layout. The 12 SRAM instances are black boxes with
                       no layout, because neither macro has a layout in the kit
LEF                    outline, pins, routing obstructions and supply pins
Liberty                timing model of the block at the SS and FF corners
netlist                Verilog netlist of the block and its partitions
SPEF                   parasitics of each level at each corner
SDC                    constraints for the modes ``func`` and ``shift``
pin-order files        ``pins/``, each pin's edge, layer and position
AFE black-box views    ``views/afe/``, the AFE slice as the block assumes it
=====================  =============================================================

Both SRAM types (``tpram_64x64`` and ``fakeram7_256x32``) have typical timing
views only, so every timing and power figure that rests on them is an
estimate. The chip team must merge real macros of the same outline and pins,
and time the block again with their views.

Scan
====

The block has 72 scan chains of at most 1,000 flops each.

=============  ============================  ==============================
Chains         Ports                         Flops of
=============  ============================  ==============================
16N to 16N+15  ``scan_in[16N+15:16N]``,      lane partition N
               ``scan_out[16N+15:16N]``
64 to 71       ``scan_in[71:64]``,           the top
               ``scan_out[71:64]``
=============  ============================  ==============================

Chains are shifted with ``scan_mode`` and ``scan_en`` at 1 and ``scan_clk`` at
up to 100 MHz. In that mode a clock mux at the root of every tree selects
``scan_clk``. The scan flops have an inverting output only, so a chain inverts
its data when it holds an odd number of flops. In functional operation ``scan_mode`` and
``scan_en`` must be 0. Only the shift mode is timed, so capture with
``scan_en`` at 0 is not signed off.

Hand-off views
==============

``make handoff`` builds both levels from their sources and collects what chip
integration receives in ``build/handoff``. From a clean checkout it takes
about 10 minutes with ``THREADS=4``. Nothing in the folder is committed.

====================================  ==============================================
File                                  Content
====================================  ==============================================
``gds/rxdsp.gds``                     the block, with the lane partitions merged in
                                      and the 12 SRAMs as black boxes
``gds/rxdsp_lane.gds``                the lane partition
``lef/LEVEL.lef``                     abstract of each level, every layer that it
                                      routes blocked whole
``lib/LEVEL.SS.lib``, ``.FF.lib``     timing views of each level, both modes in one
                                      cell
``verilog/LEVEL.v``                   final netlists with the scan chains, fill and
                                      taps left out
``spef/LEVEL.SS.spef``, ``.FF.spef``  parasitics of each level
``constraints/LEVEL.MODE.sdc``        constraints of the modes ``func`` and
                                      ``shift``, with the files that they source
``pins/LEVEL.EDGE.txt``               pin order, as the floorplan placed the pins
``afe/``                              the AFE black-box views
``readback.rpt``                      the readback of every timing view
``manifest.csv``                      every other file with its sha256, its source
                                      and the commit of the checkout
====================================  ==============================================

Each timing view is written in a session of its own, one corner and one mode
at a time, from ``constraints/LEVEL.MODE.views.sdc``. That file holds the
mode's constraints without the driving cell of the inputs, because the driver's
delay would otherwise count into every arc of the view. ``LEVEL.MODE.sdc`` is
the same with the driving cell added, as integration applies it. The shift
view's arcs on ``scan_clk`` are then joined to the functional view. ASAP7 has
one set of RC rules, so the SPEF of both corners is the same extraction. The
constraints refer the port delays to the mean clock arrival through the
sign-off helper ``/opt/signoff/sdc.tcl``, which must be installed where they
are read, and they source each other by the path ``constraints/``, so they are
read from the hand-off folder itself.

The readback checks each Liberty and LEF view against the netlist that it
stands for, at SS and FF in both modes. The level's netlist and parasitics are
timed in the place-and-route shell, with a partition inside by its hand-off
views. The level's own LEF and Liberty views are then loaded in OpenROAD's
timer with a netlist that holds one instance of the level. The LEF pins must
match the Liberty pins bit for bit, and every port that has a clocked delay
and no exception or case analysis must show the same worst setup and hold
slack on both sides, within 5 ps. Port delays count here from the clock edge
at the port, where a view's arcs start, not from the mean arrival. The
largest difference at one port is about 1 ps.

``make handoff-test`` runs the readback on the small block in
``tests/cases/handoff``. It must pass that block's good views and fail three
bad ones: a view written from the netlist before its last change, a view of
the wrong corner and a LEF view that lacks a pin.
