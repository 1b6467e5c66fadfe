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

Every figure on this page names the run that measured it, and each run has
its record in ``runs/``. Release 1.0 (commit ``c583816``) is signed off at
both levels: ``make signoff`` from a clean clone (run release-1) rebuilt the
layouts of signoff-lane-10 and signoff-top-7 byte for byte, and both levels
gave SIGNOFF PASS in their whole and release runs. Flat timing across the
hierarchy and the project's own checks on the same layouts are run checks-7.

Outline
=======

The block is a rectangle of about 10:3. Its four lane partitions stand side
by side along the south edge, and a strip of SRAMs and shared logic lies
above them. Coordinates below are in um from the lower left corner of the
die, so the south edge is y = 0.

==============  ==================  ==================  ======  ==============
Level           Die                 Core                Margin  Rows x sites
==============  ==================  ==================  ======  ==============
``rxdsp``       538.704 x 163.08    536.544 x 160.92    1.08    596 x 9,936
``rxdsp_lane``  98.82 x 98.82       96.66 x 96.66       1.08    358 x 1,790
==============  ==================  ==================  ======  ==============

Rows are 0.27 um and sites 0.054 um. The sizes are those that sign-off
measured (release-1-1), and the LEF of each level is the
reference.

Partitions
----------

The four partitions are placed in orientation N, 5.40 um above the die's
south edge, on a step of 110.592 um, which leaves channels of 11.772 um
between them. Each partition stands under the pins of the lane whose clock
it takes.

=============  ====  =================  ===========
Instance       Lane  Origin (x, y)      Orientation
=============  ====  =================  ===========
``u_lane0``    0     54.864, 5.400      N
``u_lane1``    1     165.456, 5.400     N
``u_lane2``    2     276.048, 5.400     N
``u_lane3``    3     386.640, 5.400     N
=============  ====  =================  ===========

Every lane pin of the block lies straight below the partition pin that it
feeds. For example, ``lane_clk`` is at x = 1.980 on the partition's south
edge, so ``lane1_clk`` is at 168.912 + 1.980 = 170.892 on the block's.

SRAMs
-----

The 12 SRAMs stand in the north strip with a 2 um halo, their tops near the
top of the core. Each lane's deskew and histogram SRAMs sit above its
partition, at its west end for lanes 0 and 1 and at its east end for lanes 2
and 3, with their pins facing the lane's logic. The four LMS SRAMs sit two
on each side of the middle channel.

=============================================  ===================  ==========================================  =======  ============
Instances, N = 0 to 3                          Macro                Origin x, N = 0 to 3                        y        Orientation
=============================================  ===================  ==========================================  =======  ============
``u_align.g_ram[N].u_ram.u_ram`` (deskew)      ``tpram_64x64``      54.864, 168.912, 374.220, 488.268           140.400  FN, FN, N, N
``u_hist.g_bank[N].u_bank.u_ram.u_ram``        ``fakeram7_256x32``  69.664, 183.712, 361.860, 475.908           123.120  FN, FN, N, N
``u_lms.g_ram[N].u_ram.u_ram``                 ``fakeram7_256x32``  256.606, 244.246, 288.966, 301.326          123.120  FN, FN, N, N
=============================================  ===================  ==========================================  =======  ============

``tpram_64x64`` is 10.80 x 25.92 um and ``fakeram7_256x32`` 8.36 x 42.00 um.
Neither macro has a layout in the kit, so the block's GDS holds all 12 as
black boxes. The chip team must merge real macros of the same outline and
pins at these places.

Pins
====

Signal pins lie on the south and north edges only, all on M5, each 0.024 x
0.240 um at the die boundary. The east and west edges have no pins. The
pin-order files in ``pins/``, written by the floorplan, give every pin's
layer and position and are the reference. The tables below give the order
from west to east.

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
so they sit at the channel mouths between the lane groups, and ``core_clk``
enters at the mouth of the middle channel (x = 276.876).

=====  ===========================================================================
Edge   Lane N group, west to east
=====  ===========================================================================
south  ``laneN_clk``, ``laneN_sample[0]`` to ``[149]``, ``laneN_sample_odd``,
       ``laneN_pe[0]`` to ``[7]``, ``laneN_trim_valid``, ``laneN_trim_index[0]``
       to ``[5]``, ``laneN_trim_value[0]`` to ``[7]``
north  ``laneN_rst_n``, ``scan_in[16N]`` to ``[16N+15]``, ``scan_out[16N]`` to
       ``[16N+15]``
=====  ===========================================================================

A lane group on the south edge spans about 98 um over its partition, with a
pin every 0.56 um on average. A lane group on the north edge takes 40 um
centred over its partition, and the middle group lies between lanes 1 and 2.

Routing layers
==============

===============  ========  ===========  =======================================================
Level            Signals   Clock trees  Power
===============  ========  ===========  =======================================================
``rxdsp_lane``   M2 to M6  M4 to M6     M1 and M2 rails, M5 and M6 straps, supply pins on M6
``rxdsp``        M2 to M7  M4 to M7     as the partition, with M7, M8 and M9 straps and supply
                                        pins on M9
===============  ========  ===========  =======================================================

The partition's abstract blocks M1 to M6 over its whole outline, so over the
partitions the top routes signals on M7 only. The top's M7 straps land on
the partitions' M6 supply pins, and its M8 and M9 straps run over
everything. Sign-off found no net above M6 in the partition
(signoff-lane-10) and none above M7 in the top (signoff-top-7).

M8 and M9 carry nothing but the block's own VDD and VSS straps. The block's
LEF puts an obstruction over the whole outline on every layer that the block
uses, M1 to M9, apart from its pins. No chip signal and no other supply may
therefore cross the block, and the chip's supply meets it only on the M9
straps at the bump sites given under Power.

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
(run checks-7, flat at SS and FF) the sample capture has at least 44.8 ps
of setup slack and 193.7 ps of hold slack, and ``pe`` and the trims at least
77.0 ps of setup slack and 176.9 ps of hold slack. A gain trim is one cycle
of ``laneN_trim_valid`` with its index and value. One step of a trim is
assumed to change that sub-converter's gain by 1/256.

The AFE slice as the block assumes it is given by three views in
``views/afe/``. ``rxdsp_afe.lef`` and ``rxdsp_afe.lib`` are written by
``scripts/gen_afe_views.py`` from the pin-order files, and
``tests/afe/check_afe_views.sh`` fails when the committed views differ from
its output. The macro ``rxdsp_afe`` is 98.82 x 40 um, as wide as a lane
partition, with its signal pins on M5 along the north edge and its supply
stripes on M8. Slice N is placed at x = 54.864 + 110.592N um with its north
edge against the block's south edge, so every pin lies straight under the
block pin of the same name (``clk`` under ``laneN_clk``, ``pe[0]`` under
``laneN_pe[0]``). The Liberty view is at the typical corner. It launches
``sample`` and ``sample_odd`` 380 ps after the rising edge of ``clk`` at its
largest load (10 fF), and needs ``pe`` and ``trim_*`` 420 ps before that
edge with no hold time. It holds only the latest launch, so a hold check of
the sample capture must take the earliest launch (0 ps) from the block's
constraints. ``rxdsp_afe_model.sv`` is the testbench's model of one slice.
It takes the lane clock as an input (``lane_clk``) where the slice drives
``clk``, has no ``pe`` input, and adds ports for the symbols, amplitude and
postcursor. It keeps each sub-converter's offset, gain and skew, and the trims
that it has applied, in arrays of its own, which the testbench sets and reads
by name. Its sample bus changes at the rising edge of ``lane_clk``.

Clocks
======

================  ==========  ================  ===========================================
Clock             Frequency   Root of its tree  What integration provides
================  ==========  ================  ===========================================
``core_clk``      1.0625 GHz  block pin         the host transmit PLL, locked to lane 0
``laneN_clk``     1.0625 GHz  partition pin     the CDR word clock of lane N, forwarded with
                                                its samples
``scan_clk``      100 MHz     block pin         the tester's shift clock
================  ==========  ================  ===========================================

The budgets of ``dec_*`` (470 ps) and ``cfg_*`` (520 ps each way) count from
the mean arrival of ``core_clk`` at the block's registers, and sign-off holds
every port register within 47 ps of that mean. The chip's clock tree must
therefore bring ``core_clk`` to the FEC and to the management interface
registers at the block's mean arrival, measured from the block pin:

==================================================  ========  ========  ========  ==============
``core_clk`` from the block pin                     SS        TT        FF        Run
==================================================  ========  ========  ========  ==============
mean arrival at the block's registers               426 ps    317 ps    256 ps    signoff-top-7
latest register, flat (limit 600 ps)                476 ps              285 ps    checks-7
skew, flat across the hierarchy (limit 100 ps)      38.3 ps             26.8 ps   checks-7
==================================================  ========  ========  ========  ==============

The lane clocks are mesochronous with ``core_clk``. They have the same
frequency but a wandering phase, so the block treats them as asynchronous to
the core and to each other. Each lane's elastic buffers take at least 4 words
(3.8 ns) of wander either way from their start, or from the last
``RECENTER``, and the deskew takes 55 ns of skew between lanes. ``core_clk``
must be locked to lane 0 so that the long-term frequencies match. Software
should write ``RECENTER`` once the CDRs have locked.

Nothing needs to be balanced against a lane clock. Its interfaces count from
the clock at the block pin, as the AFE sees it, and the top passes it to the
partition pin straight above on a bare wire of 2.0 to 2.8 ps at SS
(checks-7). Inside the partition the tree reaches its latest register
286 ps after the partition pin at SS, with 42.3 ps of skew (checks-7,
flat, limits 350 and 80 ps).

``scan_clk`` is used only in the shift mode, in which a mux at the root of
every tree selects it. In that mode every port is budgeted 0 to 3 ns each
way from the mean arrival of ``scan_clk`` at the block's registers, 632 ps
at SS (signoff-top-7).

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 4 fF, in both modes.

Resets
======

``core_rst_n`` and ``laneN_rst_n`` are asynchronous and active low, and any
order of assertion and release is allowed. Each is synchronized in its
own clock domain by three flops without a reset pin, because the kit's
scan flops have none. Assertion as well as release therefore takes effect
only on clock edges, and the clocks that a reset clears must run while it is
held.

===============  =============  ===================  =====================================
Reset            Counted by     Minimum low          Clocks that must run while it is low
===============  =============  ===================  =====================================
``laneN_rst_n``  ``laneN_clk``  16 cycles (15.1 ns)  ``laneN_clk`` and ``core_clk``
``core_rst_n``   ``core_clk``   16 cycles (15.1 ns)  ``core_clk`` and all four lane clocks
===============  =============  ===================  =====================================

The 16 cycles cover the synchronizer (3 cycles), the crossing of the reset
into the other side of every elastic buffer (3 cycles), one edge of a gated
clock, whose gate opens during reset, and the buffers' start handshake. A
lane reset also clears the core side of that lane's buffers, and a core
reset the lane side of every buffer, which is why both kinds of clock must
run. A lane whose clock is not running (its CDR has not locked, for example)
must be kept in reset until 16 cycles after its clock has started.

``core_clk`` must run whenever ``core_rst_n`` is high. A host that has to
stop it, while its PLL relocks to lane 0 for example, holds ``core_rst_n``
low for at least 16 core cycles before the stop and for at least 16 core
cycles after the clock runs again. After a core reset ``cfg_in_ready`` stays
low while the RAMs are initialized, 256 to 270 core cycles, and every lane
is then reloaded with its coefficients, with ``laneN_pe`` at 0 until its
reload ends.

The reset pins have no port budget. Each is bounded to 700 ps from the block
pin to its first synchronizer flop.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at a nominal 0.7 V. The
table gives the width and the pitch of one net's straps in um.

======  ====================================  ==========================================
Layer   Top                                   Lane partition
======  ====================================  ==========================================
M1, M2  rails on every row                    rails on every row
M5      0.120 wide, 2.16 pitch                the same
M6      0.288 wide, 4.32 pitch                the same, and the supply pins
M7      0.544 wide, 9.216 pitch (a twelfth
        of the partition step), a VSS and
        VDD pair astride each partition's
        middle, landing on its M6 pins
M8      2.0 wide, 8 pitch for each net, 4 um
        apart; every fifth strap carries the
        bump row
M9      2.0 wide, 8 pitch for each net, the
        supply pins
======  ====================================  ==========================================

VDD and VSS straps alternate on every layer, and on M8 and M9 the two nets
stand 4 um apart, half of each layer taken by power. The SRAMs' supply pins on M4 meet the top's M5 straps.

The 3% static drop that each rail is allowed is shared between the levels,
because their drops add: 0.5% (3.5 mV) in a partition and 2.5% (17.5 mV) at
the top. The top's figure assumes a bump on every crossing of a net's M8 and
M9 straps, every 40 um on each net, with VDD and VSS offset by 20 um in both
directions:

======  ======================================  ======================================  =====
Net     Columns x                               Rows y (4)                              Sites
======  ======================================  ======================================  =====
VDD     31.08 + 40i, i = 0 to 12                31.08, 71.08, 111.08, 151.08            52
VSS     11.08 + 40i, i = 0 to 13                11.08, 51.08, 91.08, 131.08             56
======  ======================================  ======================================  =====

Each bump is modelled as an ideal source at five points 4 um apart along the
M9 strap, the width of a 16 um pad. The floorplan writes these points to
``signoff/rxdsp.bumps.toml``. This bump map is an assumption, and
integration is to confirm it or give the real one, since a sparser map
raises the top's drop directly.

No SRAM has a power view, so the power and IR runs count each SRAM with
the figure that the block's limits give it under ``[power] macro_mw``: 3 mW
for each ``tpram_64x64`` and 2 mW for each ``fakeram7_256x32``, 28 mW for
the 12.

=============================  ======  ======================  ===============
Figure                         Limit   Measured                Run
=============================  ======  ======================  ===============
power of the block, workload           167.7 mW                release-1-1
power of one partition                 22.7 mW                 release-1-1
static drop, top               2.5%    VDD 0.82%, VSS 0.93%    release-1-1
static drop, partition         0.5%    VDD 0.14%, VSS 0.17%    release-1-1
=============================  ======  ======================  ===============

Power is measured at the typical corner on the 40,000-cycle workload, with the
activity of a simulation without cell delays, so glitch power is left out.

Estimates
---------

Both SRAM types have typical timing views only, and the SRAM power is the
assumed figure above. The following figures rest on them and are therefore
estimates:

* the top's power and both of its IR drops,
* the setup and hold slack of every path to or from an SRAM, at every
  corner, at the top and flat. The constraints derate the SRAMs' cells by 10%
  either way in place of the missing corners.

The top's sign-off also times each partition by its Liberty views only.
Flat timing (checks-7) times the same paths through the partitions' routed
netlists and parasitics, and passes at SS and FF in both modes. The chip
team must time the block again with the real SRAM views, and run the IR drop
with their power.

Scan
====

The block has 72 scan chains, brought out on ``scan_in[71:0]`` and
``scan_out[71:0]``.

=============  ==========================  ==============================================
Chains         Ports                       Flops
=============  ==========================  ==============================================
16N to 16N+15  ``scan_in[16N+15:16N]``,    lane partition N: chain 16N+1 on its core tree
               ``scan_out[16N+15:16N]``    (328 flops), the other 15 on its lane tree (468
                                           or 469 flops)
64 to 71       ``scan_in[71:64]``,         the top, on the core tree (407 or 408 flops)
               ``scan_out[71:64]``
=============  ==========================  ==============================================

The chain lengths are those of the layouts of signoff-lane-10 and
signoff-top-7. ``scan_mode`` and ``scan_en`` set the mode:

=========  =============  ===========  ==========================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==========================================================
``func``   0              0            ``core_clk`` and the lane clocks, ``scan_clk`` held low
``shift``  1              1            ``scan_clk`` at up to 100 MHz, the other clocks held low
=========  =============  ===========  ==========================================================

Both modes are timed for setup and hold at SS and FF. ``scan_mode`` drives the clock mux at the root of every tree (the top's core
tree, and each partition's lane and core trees), which selects ``scan_clk``
when it is 1. The partitions' ``scan_clk`` pins hang on the top's core tree
behind its mux, so the partitions shift in step with the top. ``scan_en``
makes every scan flop take its scan input and opens every clock gate. The
longest chain holds 469 flops, so a load takes 469 shifts, 4.69 us at
100 MHz.

The scan flops have an inverting output only, so a chain inverts its data
when it holds an odd number of flops. Each chain on a lane tree starts with
its falling-edge flops, so every shift moves each bit exactly one place. ``make
scan-shift`` flushed every chain of both routed levels without an error
(checks-7), and since release 1.0.1 it runs in the team's simulator
(scan-shift-sim-1).

Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is timed by our own
check and not by the sign-off (run capture-1). Every root mux takes the same
``scan_clk``, so one capture pulse clocks all nine trees at once, and the
test program cannot pulse one domain alone. Every path between two trees,
each crossing included, is therefore an ordinary single-cycle path in
capture and is timed with its hold. The test program must keep to these
rules, which ``constraints/capture/LEVEL.sdc`` holds:

* single ``scan_clk`` pulses at 100 MHz or slower, high for half the period,
  with ``core_clk`` and the lane clocks held low
* inputs change no earlier than 1 ns and no later than 3 ns after a pulse's
  rising edge, and outputs are strobed on the timing of ``scan_out``

With inputs that change with the edge itself, the first stages of the reset
synchronizers would miss hold by up to 66.2 ps (flat at SS), since these pins
are asynchronous in ``func`` and held in ``shift`` and no stage of the flow
repairs them. Under the rules above, ``make capture-timing`` passes at SS and
FF, with the lane alone and the block flat:

=========  ===============  ===============
Level      Setup (SS)       Hold (FF)
=========  ===============  ===============
lane       +0.724 ns        +13.8 ps
block      +1.637 ns        +9.5 ps
=========  ===============  ===============

The sign-off command takes a third mode past its lock check, but its
``sdc`` check fails such a mode because the locked limits give it no clock or
port bars, so capture stays out of the sign-off configurations.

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

Open items
==========

Both levels are signed off (release-1, and release-1-0-1 for release 1.0.1). The items below remain, and each is
for us to close or for the chip team to settle or accept as it stands.

* The held reset check of the ``lane_reset`` test takes 50 or 51 trims after
  a gain written to a lane held in reset, while the AFE's trims still equal
  the accumulators. The 50 was reproduced on the RTL (11 of 248 held reset
  cases) and traced cycle by cycle (held-reset-trace). When the buffer runs
  again in the same cycle as the engine's offer, the written gain stays
  pending and follows the reload as a 51st trim. One cycle later, the offer
  is taken ahead of the reload's first word and dropped by the lane, and the
  reload itself carries the written value. The interface leaves the reload's
  start cycle free, so both counts are correct, and no write is lost or
  reordered.
* The top's worst drop is 0.93% (6.5 mV, VSS) against its share of 2.5%,
  at the deskew SRAMs (release-1-1; 2.49% on VDD in the middle of lane 2 in
  release 1.0.1). With the partition's 0.17% the block takes about 1.1% of
  the 3%. The figure rests on the assumed bump map and on the assumed SRAM
  power, so a sparser map or more SRAM power must be judged against it.
* The bump map is our assumption and must be confirmed or replaced by the
  real one (see Power).
* Both SRAM types have typical timing views only, no power view and no
  layout. The figures listed under Estimates rest on them, and the GDS holds
  the SRAMs as black boxes.
* Sign-off runs the DRC deck on a sample of windows, 36 of the lane's 121
  (signoff-lane-10) and 191 of the top's 952 (signoff-top-7), and does not
  judge the markers in the rules that stock blocks of the kit also break
  (159,848 at the top). The chip's own DRC must cover the whole block.
* The kit has no LVS deck and no antenna rules. LVS traced the layout's metal
  and vias to the cells' pins without extracting devices, and antennas were
  not checked.
* Scan capture is timed by our own check only (capture-1), and it holds the
  test program to the input timing given under Scan. No ATPG was run and no
  capture was simulated.
* One control mutant of the top (96) and one of the lane (106) survive the
  bench, for the reasons in mutants-3, and the lane's unit bench catches
  copies of both. A stuck write enable of offset 49 or of the skews,
  planted in each lane, is caught by the histogram run (faults-1).
* The adapt run's skew check passes seeds 1 to 40, but the spread of its
  fitted slope (86.5% mean and 10.7 standard deviation against a bar of 50%)
  leaves about one failing draw in 1,500. Its gain check bottoms out at 0.78
  against 0.7.
* Under the four-state simulator, ``+seed`` does not change the impairment
  draw, while the sign-off's simulator does.
* Saturation of a histogram count at 2^32 samples is out of reach in
  simulation and is not covered.
* Continuous integration now runs each level's mutant check apart and first
  (ci-2). Its last run passed every step in a fresh clone of ``b349d03`` in
  21 minutes 17 seconds, while other work kept half of the machine busy. On
  a quiet machine about 13.5 minutes are expected, against the 20 that it
  aims for. It has not been timed there.
