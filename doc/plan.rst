====================
rxdsp implementation
====================

rxdsp is the receive DSP for the four lanes of a 200G PAM4 optical module.
Each lane takes 25 six-bit samples per lane clock (26.5625 GBd) from an ADC of
50 interleaved sub-converters. It removes each sub-converter's offset and
sampling skew, equalizes with a feed-forward equalizer (FFE) and a one-tap
decision-feedback equalizer (DFE), and returns a Mueller-Muller phase error to
its CDR every cycle. The top adapts every coefficient in the background,
aligns the four lanes on a marker and sends out 200 decision bits per core
cycle, which is 212.5 Gb/s. We build it from RTL to GDS in the ASAP7 kit, with
every clock at 1.0625 GHz (941 ps), at about 128,000 cells and 12 SRAMs.

What is seen at the ports and in the registers is specified in
``interface.rst``. This page specifies how the block is built. Its sizes come
from the cell counts of the first synthesis.

Levels
======

=================  ==============  =========================================  =============
Level              Module          Instances                                  Sign-off name
=================  ==============  =========================================  =============
top                ``rxdsp``       one                                        ``rxdsp``
lane partition     ``rxdsp_lane``  four, ``u_lane0`` to ``u_lane3``, all N    ``rxdsp_lane``
=================  ==============  =========================================  =============

The partition is hardened once and placed four times. The top's design
includes the partition's RTL, instantiated without parameter overrides, so
simulation and equivalence checking at the top see one set of sources.

Lane partition
==============

Samples keep their index order across the partition, from west to east, as at
the pins. The datapath runs northwards from the sample pins on the south edge,
and the elastic buffers sit along the north edge beside the core-side pins.
The phase detector and the ``pe`` and ``trim_*`` registers stay in the south
half, next to their pins.

Pipeline and latency
--------------------

=======  ===========================================================================
Stage    Work
=======  ===========================================================================
0.5      capture of ``sample`` and ``sample_odd`` on the falling edge
1        the same word registered on the rising edge
2        offset subtraction (one of 50 offsets, chosen by ``sample_odd``) and
         neighbour differences
3        skew correction of samples 0 to 23, while the last sample waits for
         the next word's first, which its difference needs
4        skew correction of sample 24 and of the next word's first sample
5        FFE products, ``FFE_TAPS`` taps
6        FFE sum and speculative slicing against the 12 thresholds
7, 8     prefix composition of the 25 symbol maps, in 5 levels
9        word select by the previous word's last symbol (the DFE loop)
10       Mueller-Muller terms
11       carry-save tree of the 25 terms
12       final add, saturation to 8 bits, ``pe`` output register
=======  ===========================================================================

Stage n ends at lane clock edge n after the AFE launched the word. A word
launched at edge 0 therefore gives its ``pe`` at edge 12, against the limit
of 14 cycles. The two spare cycles are kept for long paths
found at placement. The phase detector works on the skew-corrected samples of
stage 4, which travel beside the equalizer for five stages (about 1,300 flops
per lane) to meet their decisions at stage 10.

The slicer compares each FFE output with three thresholds for each of the four
possible previous symbols, which gives every symbol a map from the previous
decision to its own. Composing the 25 maps as a prefix gives every decision of
the word as a function of the last symbol of the word before. The loop is
then one lane cycle long. A 2-bit register holds that symbol and drives a
four-way select of the next last symbol, and a duplicated copy drives the
selects of all 50 decision bits. This is the unfolding and look-ahead of a serial
feedback loop in "Using DSP Algorithms for CRC in a CAN Controller" (sections
2.3.4 and 4.2), applied to a map over four symbol values in place of a CRC
state.

The skew filter and the FFE need the neighbours of samples 0 and 24 from the
adjacent words. These boundary samples are registered a second time at the
far end of the datapath, so no combinational path spans the whole word.

Records and coefficients
------------------------

Every word gives one error record, for a symbol position that steps by one
each word. The top takes every 33rd record of a lane for the LMS engine and
every third for the histograms. Both intervals share no factor with 50, so
every sub-converter is visited. The coefficients (50 offsets, 50 skews, the
FFE taps, the DFE tap and the data level) are lane registers written only from
the coefficient buffer, and the 12 thresholds are formed from them. Gain
updates leave at once on ``trim_*`` to the AFE.

FFE size
--------

``FFE_TAPS`` in ``rxdsp_pkg`` sets the number of taps (3 planned, 2 to 4
allowed). The first synthesis (run ``synth-1`` in runs/) counted 44,500
cells in a lane with 3 taps, of which the FFE took 15,800, so each tap costs
about 5,270 cells per lane, and 13,800 cells in the top's own logic. The
block then comes to the figures below.

=============  ==========  ============
``FFE_TAPS``   Lane cells  Block cells
=============  ==========  ============
2 (chosen)     39,200      170,600
3              44,500      191,800
4              49,800      213,000
=============  ==========  ============

Two taps bring the block nearest 128,000 cells, so ``FFE_TAPS`` is 2: the
pre-cursor tap ``c[0]`` and the main tap ``c[1]``, with the post-cursor left
to the DFE. The counts run about 50% above the plan's because ASAP7 maps the
adders and registers into more, smaller cells than the 0.15 um2 estimate
assumed (0.144 um2 a cell on average here).

The corrected planned size, with ``FFE_TAPS`` at 2, the smallest allowed, is
about 37,500 cells a lane, 13,900 in the top's own logic and 164,000 in all.
The first estimate (29,000 a lane and 12,000 at the top) was low for the
reason above, since it assumed 0.15 um2 a cell. The sign-off's size check
holds the synthesized cells, buffers and ties aside, to 1.5 times the planned figure of the limits, which is
58,000 a lane and 24,000 at the top. Those figures are a ceiling at twice the
first estimate, because synthesis settings alone move the count by about
half, so the check bounds a runaway mapping rather than the design's size.
Run ``signoff-lane-10`` counts 37,371 cells in the lane.

Elastic buffers
===============

Each lane has three buffers between ``lane_clk`` and ``core_clk``, inside the
partition.

=============  ============  =====  =====  =======  ====================
Buffer         Direction     Width  Depth  Pointer  Flow
=============  ============  =====  =====  =======  ====================
decisions      lane to core  50     16     5 bits   continuous
error records  lane to core  62     16     5 bits   continuous
coefficients   core to lane  16     8      4 bits   valid and not full
=============  ============  =====  =====  =======  ====================

Every pointer crosses as Gray code through two flops and is seen two to three
cycles late. The read side of the continuous buffers starts when it sees a
fill of 6, and the true fill is then 8 or 9, which is half of 16 as nearly as
the lag allows. From then on the fill that the read side sees at each read
starts at 6 and moves by one for each word of phase wander, and an underflow
needs it to fall by 6. The write side sees the true fill plus the reads that
it has not yet seen, which comes to 9 or 10, and an overflow needs that to
rise to 16. A view can
step one word early when the phase of the two clocks crosses a synchronizer
edge, and a synchronizer that resolves a cycle late takes another word, so
each buffer takes at least 4 words (3.8 ns) of wander either way without a
slip. The buffer bench saw the underflow at 5.3 words and the overflow at 6.1
to 6.9 words. A slip or a ``recenter``
restarts both continuous buffers at half depth.

After a lane reset the start handshake can end while words from before the
reset are still in the pipeline. The write side therefore also waits for a
flag from the datapath, one register that rises with the first word's error
record (the first position 0 at stage 10), so that neither buffer takes an
earlier word.

The coefficient buffer carries reloads at one update per cycle. A write is
seen by the lane two to three cycles later, and the lane's read is seen by the
core side two to three cycles after that, so an entry stays counted for at
most about seven core cycles. Eight entries therefore keep a reload streaming
at full rate.

Gray pointer buses
------------------

Each lane has six pointer buses, 24 in the block and 112 bits in all.

==================================  ======================  ====
Bus                                 Launch to capture       Bits
==================================  ======================  ====
decision write pointer              ``lane_clk`` to core    5
decision read pointer               ``core_clk`` to lane    5
error record write pointer          ``lane_clk`` to core    5
error record read pointer           ``core_clk`` to lane    5
coefficient write pointer           ``core_clk`` to lane    4
coefficient read pointer            ``lane_clk`` to core    4
==================================  ======================  ====

A synchronizer can catch a pointer while it changes. Gray code makes that safe
only while at most one bit is in flight, that is, while the spread of the
bits' delays stays well below the 941 ps between two pointer changes. We
therefore hold the bits of each bus within 150 ps of one another, and no bit
over 700 ps from its launching flop to its first synchronizer flop. The
launching flops and the synchronizers of every bus are placed together at the
north edge, beside the ``core_clk`` pin, and a script of the flow checks all
24 buses on the routed design.

Top
===

====================  ==============================================================
Unit                  Work
====================  ==============================================================
symbol aligner        per lane, a two-word window, a masked marker comparator and a
                      25-to-1 selector of 50 bits
deskew                per lane, a ``tpram_64x64`` written every core cycle at one
                      address common to all lanes
LMS engine            one datapath shared by the four lanes, one accumulator update
                      per cycle in lane rotation
histograms            per lane, a 256x32 of error counts
configuration         packet decoder, registers, coefficient access, save, restore,
                      histogram read-out and responses
output stage          200 aligned decision bits and ``dec_valid``
====================  ==============================================================

Deskew depth
------------

The aligner rotates each lane's words so that the marker starts at symbol 0,
after which the skew between lanes is a whole number of words. A lane whose
marker comes first must then wait in its deskew RAM for the last one.

==================================================  =========
Contribution                                        Words
==================================================  =========
lane skew, 55 ns at 941 ps per word                 58.4
rotation to the marker                              up to 1
buffer start spread (true fill 8 or 9, plus phase)  up to 2
longest wait                                        61.4
window opened by the first marker                   63
RAM depth (60.2 ns)                                 64
==================================================  =========

This leaves 1.6 words (1.5 ns) of margin. Once the buffers run, the core side
reads one word per cycle, so later wander changes the buffer fill and not the
deskew offsets.

LMS and histogram RAMs
----------------------

Each lane's LMS RAM holds one 32-bit accumulator for each of the 156
coefficient indices (0 to 155), and the saved set packed as four 8-bit values
per word (39 words). That is 195 of its 256 words. The engine visits each lane
every fourth cycle and writes back two cycles after its read, so its read and
write-back never meet another access to that RAM. A configuration access takes
the engine's slot for that lane. Each histogram RAM holds 256 bins of 32
bits. It takes one sample every third cycle, which leaves the third slot free
for configuration.

Memories
========

=====================  ========================  =====  ================  =====================
Macro                  Use                       Count  Size              Views
=====================  ========================  =====  ================  =====================
``tpram_64x64``        deskew, both ports on     4      10.80 x 25.92 um  LEF, Liberty, model
                       ``core_clk``                                       from the repository
``fakeram7_256x32``    LMS accumulators and      4      8.36 x 42.00 um   kit
                       saved set
``fakeram7_256x32``    histograms                4      8.36 x 42.00 um   kit
=====================  ========================  =====  ================  =====================

Both macro types have typical timing views only, so they carry a 10% derate
and every figure that rests on them is an estimate. Neither type has a
layout in the kit or in the repository, so the block's GDS holds all 12 as
black boxes. Every macro is instantiated inside a wrapper module.

Floorplan
=========

The figures below come from the synthesis of the gated lane of release 1.1
(the 1.0 outline followed the same rule from 5,789 um2 of cells), and the
flow's settings files hold the same derivation.

=================================  ==============================================================
Item                               Derivation
=================================  ==============================================================
lane cell area                     36,938 cells, 5,417 um2 with the storage words' enable
                                   multiplexers gone (1.0: 5,789 um2)
lane core                          5,417 um2 at 58% is 9,340 um2. On the grid, 358 rows of
                                   0.27 um by 1,790 sites of 0.054 um, 96.66 um square, 58.0%
lane outline                       core plus a 1.08 um margin, 98.82 um square
top placed area                    four partitions 39,062 um2, eight 256x32 macros 2,809 um2,
                                   four deskew macros 1,120 um2, about 13,600 top cells
                                   1,912 um2, 44,903 um2 in all
top core                           44,903 um2 at 52% is 86,352 um2. At 10:3 that is
                                   596 rows by 9,936 sites, 536.54 x 160.92 um
partition row                      four outlines on a 110.592 um step, so the channels are
                                   11.772 um and every partition sits on the site and the M3
                                   and M5 track grid
north strip                        about 63 um above the partition row, holding the SRAMs
                                   flush with the core's top edge
=================================  ==============================================================

The plan's first estimate (29,000 cells a lane at 0.15 um2, an 87 um lane and
a 490 x 147 um top) gave way to these figures because ASAP7 maps the design
into about a third more cells than that estimate assumed.

At the top, utilization is the area of everything placed (partition outlines,
SRAMs and the top's own cells) over the core, because the partitions and the
42 um SRAMs, not the top's cells, set the outline. The free ends of the row
leave room for the top's cells beside the partition row.

::

                       north edge: resets, scan ports, configuration
   +-----------------------------------------------------------------------+
   |   RAMs 0       RAMs 1        LMS RAMs x4      RAMs 2       RAMs 3     |
   |   aligner 0    aligner 1     LMS engine       aligner 2    aligner 3  |
   |                               configuration                           |
   |      +----------+    +----------+    +----------+    +----------+     |
   |      |  lane 0  |    |  lane 1  |    |  lane 2  |    |  lane 3  |     |
   |      +----------+    +----------+    +----------+    +----------+     |
   +-----------------------------------------------------------------------+
          lane 0 pins  dec  lane 1 pins  dec  lane 2 pins  dec  lane 3 pins
                                    core_clk

The partitions sit 5.40 um above the south edge of the top's core, so that
eight rows under them stay outside their 2 um keep-out for the buffer that
sign-off asks for at every port, the pass-through ones included. Closer in,
the buffers crowded into the corners and channels and the router left up to
151 markers there. Above each lane the north strip holds that lane's deskew
RAM and histogram RAM (RAMs N in the sketch) and its aligner. The four LMS
RAMs sit in the middle next to the shared engine and the configuration
decoder. On the north edge each lane's reset and the ends of its 16 scan
chains sit above that lane, and the configuration streams, the core reset,
the scan controls and the top's own chains take the middle. Macros stay in N or FN, with
their pins facing their logic and a 2 um halo, so the 42 um RAMs with halos
take 46 um of the 55.9 um strip.

Channels
--------

The channels are 12 um, the largest allowed. Each carries 67 decision bits
south from the output stage to its mouth on the south edge, which takes about
6.4 um on every second M5 track. The rest holds repeaters, and in the middle
channel the shielded ``core_clk`` trunk, which climbs from its pin to the
north strip. Over the partitions the top routes on M7 only.

Pins
----

A partition has 175 pins on its south edge and 174 on its north edge, on M5,
spread evenly over the edge less 2 um at each corner, about 0.49 um apart
(every tenth M5 track). The south edge carries ``lane_clk``, ``sample`` in
index order, ``sample_odd``, ``pe`` and ``trim_*``. The north edge carries the
resets, ``core_clk``, the buffer ports, ``recenter``, ``status_*`` and the scan
ports. Each of the top's lane pins lies straight below the partition pin that
it feeds. The order of both levels is written by the flow into the pin-order
files in ``pins/``, and ``integration.rst`` lists the edges.

Routing layers
--------------

=========  ===============  ===================================================
Level      Signal layers    Power
=========  ===============  ===================================================
partition  M2 to M6         M1 and M2 rails, M5 and M6 straps, supply pins on M6
top        M2 to M7         M7 straps where M8 reaches M6, M8 and M9 straps
=========  ===============  ===================================================

Power
=====

The 3% static drop on each rail is shared between the levels, because their
drops add. A partition gets 0.5% and the top 2.5%. At the nominal 0.7 V that
is 3.5 mV and 17.5 mV. A partition's own drop is about 0.2%, because its
straps span only 89 um from supply pins fed on M6 from above, so its share
leaves room to spare. The top's share has to cover the M8 and M9 mesh between
bump sites. We assume bumps every 40 um on M9 (about 12 by 3 sites over the
block), each modelled as a pad-sized source, and integration is to confirm
the bump map. The IR runs count 3 mW for each ``tpram_64x64`` and 2 mW for
each ``fakeram7_256x32``, 28 mW for the 12 macros. A first estimate of 1 to 2
W/mm2 puts the block between 72 and 144 mW, about 100 to 200 mA, and the
first power run from the workload replaces it.

Clocks
======

==============  ====================  =========  ===========  ============================
Clock           Root                  Insertion  Skew         Reaches
==============  ====================  =========  ===========  ============================
``core_clk``    block pin             600 ps     100 ps       top registers, SRAMs, the core
                                                              side of every partition
``lane_clk``    partition pin         350 ps     80 ps        one lane's datapath and the
                                                              lane side of its buffers
``scan_clk``    block or partition    not        not          every tree, in shift mode
                pin                   bounded    bounded
==============  ====================  =========  ===========  ============================

``core_clk`` enters at the middle channel's mouth, climbs the channel and
feeds the top's registers, the SRAMs and each partition's ``core_clk`` pin.
Its 600 ps of insertion and 100 ps of skew count across the hierarchy, from
the block pin to every register. We give the top's trunk up to 400 ps to each
partition pin, over at most about 300 um of buffered wire, and the
partition's small core tree up to 200 ps. How the trees of the two levels
meet is described under Tree structure below.

Each lane tree starts at the partition's ``lane_clk`` pin. At the top the lane
clock only passes from the block pin to the partition pin straight above it,
so the 350 ps that the AFE owner budgets against is the partition's own tree.

A clock mux wrapper at the root of every tree selects ``scan_clk`` when
``scan_mode`` is 1. The top has one at its ``core_clk`` root, and each
partition has one at its ``lane_clk`` root and one at its ``core_clk`` root,
so a partition can be timed and shifted on its own. The RTL feeds the
partitions' ``scan_clk`` pins from the output of the top's root mux. The flow
keeps them off the top's tree and gives them a second mux
(``u_clock_mux.u_mux_partitions``), placed beside the first. Its ``scan_clk``
input and select are the first mux's, and its functional input (``A1``) is the
first mux's output, so it passes the same clock in both modes. That input is
joined once the tree is built, so that the builder does not take it for a
sink. Fed from the ``core_clk`` port directly, the second mux gave the port
two loads with no buffer between, which sign-off's electrical check fails
(layout-4). A trunk of their own (the root feed) starts at the second mux,
climbs the middle channel to the partitions' north edge and branches to each
pin, with buffers at most 60 um apart. On the tree, the builder would balance
each pin against the registers and so delay every partition's shift tree. The
second mux lets the top's own registers be delayed in shift mode on the scan
input of their own mux without delaying the partitions (Shift balance at the
top, below). Fed from the bare ``scan_clk`` port instead, the partitions' trees
arrived about 240 ps before the top's and the paths from their outputs into
the top failed hold by up to 183 ps in shift mode (flat timing of the first
routed top). In the functional mode these pins carry ``core_clk``, and the
flow holds them at 0 by case analysis, because the partition's view cannot
tell the modes apart.

=========  =============  ===========  ==================================  ============================
Mode       ``scan_mode``  ``scan_en``  Clocks                              Timed
=========  =============  ===========  ==================================  ============================
``func``   0              0            ``core_clk``, four lane clocks,     setup at SS, hold at SS and
                                       941 ps                              FF
``shift``  1              1            ``scan_clk``, 10 ns (100 MHz)       setup and hold at SS and FF
=========  =============  ===========  ==================================  ============================

Both scan controls are set by case analysis in each mode. Setup is timed at
SS, 0.63 V, 100 C with 5% OCV, with 28 ps of setup uncertainty and 8 ps of
hold uncertainty.

The lane clocks are asynchronous to ``core_clk`` and to each other. The only
paths between them are the elastic buffers (pointers, and the storage read
across the crossing) and the reset synchronizers. Each is bounded by
``set_max_delay -ignore_clock_latency`` of at most 700 ps with
``set_false_path -hold``, never by clock groups. The asynchronous reset pins
get the same bound to their first synchronizer flop.

Synthesis maps logic to LVT, RVT and SLVT cells and flip-flops to LVT. The
first synthesis gave 14% SLVT in the lane and 1% in the top, against the
limit of 28%, which a check of the flow holds after each stage.

Tree structure
--------------

Shift balance in a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_clk`` drives both trees of a partition through their
muxes, and the chains and the paths between the two trees need them to
arrive together. The lane tree is the longer one. The core tree is brought up
to it by a chain of BUFx12 on the core mux's ``scan_clk`` input (``B1``),
ahead of the mux, so the chain counts only while ``scan_mode`` is 1, in shift
and in capture. In the functional mode ``core_clk`` passes the mux straight
into its tree.

The chain is counted where the tree builder leaves the tree, after the mux.
The flow adds one buffer at a time there until the core tree's mean arrival
at SS is less than half of ``clock_balance_step`` (12.5 ps) short of the lane
tree's, then takes the buffers out and puts as many on ``B1``. The chain can
therefore end up to 12.5 ps short of the lane tree, or up to about 11 ps past
it (one buffer of about 23.5 ps at SS, less 12.5 ps), and the shift-mode hold
repair takes up the rest. In layout-3 the lane tree's mean arrival was
256.4 ps at SS on the flow's estimate, and four buffers brought the core tree
from 164.2 ps to 249.2 ps. The functional ``core_clk`` mean arrival stays at
164.2 ps. The lane of layout-4 and layout-5 is layout-3's. The top's own
registers are balanced against the partitions on the same input of their own
mux (Shift balance at the top, below).

In 1.1 the chain (five buffers, 119.6 ps at SS) stood after the mux. It
counted in the functional insertion, although the two clocks are
asynchronous in that mode and every path between them is bounded with
``-ignore_clock_latency``, and the top's tree builder then delayed the top's
own registers to match it. Moved to the mux's ``scan_clk`` input on the
layout trial of ``insertion-1`` (run C) and in layout-2, it gave:

============================================  ============  ============  ============
Figure at SS                                  1.1           trial         layout-2
============================================  ============  ============  ============
flat ``core_clk`` insertion                   546.2 ps      385.6 ps      404.7 ps
lane ``core_clk`` mean arrival (sign-off)     264.9 ps      156.1 ps      not run
SRAM clock pins, latest                       627.5 ps      445.7 ps      475.4 ps
============================================  ============  ============  ============

The top's tree and the lane view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree builder balances the top's own registers, with the SRAM clock
pins hung on their nearest leaves, against the partitions' ``core_clk`` pins
plus the core clock tree arcs of the lane view. Without the chain the view's
core tree is shorter by the chain's delay, and the top's own registers are
delayed only as far as that tree needs. The trunk from the root mux to the
partition pins keeps its form. The builder gave the 1.1 trunk one level more
than 1.0.1's (five BUFx12 to ``u_lane1`` against four) and left the top's
latest sink, in ``u_hist`` behind its clock gate, 30.6 ps after the top's
mean. Run ``insertion-2`` traced the trunk level to the skew that the builder
kept back (below), and the late branch to the builder balancing the clock
gate's pin as a sink behind three single-fanout buffers. In layout-4 the
trunk to ``u_lane1`` has three BUFx12 and the ``u_hist`` registers arrive at
335.3 ps, no longer the top's latest sink. The trees are accepted on the flat
figures of the targets below, whatever their depth.

The top's tree builder takes a skew limit of 60 ps. It keeps part of the
limit back for what legalizing and routing add to a tree that holds some
sinks early on purpose, as the top's tree holds the partition pins, and the
1.1 log showed 50 ps kept back against the 40 ps limit of then, which left it
nothing to balance with. Sign-off's rule for port registers (47 ps from the
mean) is checked apart from this limit.

Setup is repaired past zero by a margin, 15 ps in the lane and 20 ps at the
top. On the layout trial of ``insertion-1`` (run A), placement and repair
around the new trees left an FFE path of the lane 9 ps short of 1.1, and the
functional bound of the top's static scan outputs lost 34 ps.

Shift balance at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's own registers sit on the tree behind the root mux in both modes,
and the partitions' ``scan_clk`` pins hang on the root feed. Without the
lane's chain in its functional tree, the top's tree comes down and the top's
own shift arrivals fall with it. Each partition's registers still take
``scan_clk`` at its pin plus its own shift tree (a mean of 460.6 ps at SS in
layout-3). In layout-1 the top's own mean came 355.4 ps before the mean over
the whole block.

The flow balances the two in the top's clock tree step, after setup repair
and before hold repair. A partition's registers take ``scan_clk`` at the
arrival at its pin plus its own mean arrival from the pin, which the
partition's view step writes to ``views/rxdsp_lane.SS.shift.arrival`` and
``views/rxdsp_lane.FF.shift.arrival`` with its register count. The
partitions' mean weights each partition by that count. BUFx12 buffers go one
at a time on the ``scan_clk`` input (``B1``) of the top's own mux while the
top's own mean stays at or before the partitions' mean at SS and at FF, at
most 24 of them. The buffer that takes it past either is removed again. The
step fails when a partition's file is missing or has no ``scan_clk`` line.
The functional clock does not pass these buffers, and the second mux keeps
them off the root feed. The equivalence check sees the second mux as the same
function at the partitions' ``scan_clk`` pins, so the RTL's connection stands
and the RTL stays frozen.

The top's own mean must not pass the partitions' in either corner. The
chain inputs are held against the partitions' mean, which sets the block's,
and a top that arrives later loses that hold. Layout-3 balanced at SS alone.
Its 17 buffers took the top's own mean to 987.0 ps against the partitions'
985.7 ps, further past at FF, and the top's chain inputs read -22.7 ps of
flat shift hold at FF. Layout-5, the released flow, reads::

    shift mode: partitions' registers 988.2 / 527.3 ps, the top's own 610.0 / 327.7 ps (SS / FF)
    shift mode: 14 buffers on u_clock_mux.u_mux/B1, the top's own registers at 924.3 / 517.2 ps

Layout-4 took the same 14 buffers and read +31.7 ps of flat shift hold at SS
and +10.5 ps at FF.

Each of the top's eight chains also ends in a lockup latch, the stitching's
lockup cell (``DLLx1``) on the clock of the chain's last flop. So
``scan_out[64]`` to ``scan_out[71]`` change in the low phase of ``scan_clk``,
half a cycle after the flops, which covers whatever gap the balance leaves
against the flat mean. Their 3 ns output delay needs them 7 ns after the
rising edge, and the latch opens at 5 ns.

Release 1.1 held these eight outputs instead, with a hold pad of 120 ps for
the top's repair that was sized on a flat gap of 102 to 106 ps. The pad was
dropped after the first two layouts of 1.2. The five layouts of 1.2 (run
``insertion-2``) went as follows, and layout-5 is the flow as given here.

=========  ======================  ===============  =================================================
Layout     Chain outputs           Top's own shift  Result
                                   balance
=========  ======================  ===============  =================================================
layout-1   370 ps hold pad, from   none             hold repair left ``scan_out[69]`` at -316.6 ps
           the 355.4 ps flat gap                    and took the top's setup from +32.5 to +0.1 ps
layout-2   lockup latches          none             flat shift hold -104.8 ps at SS (441 endpoints)
                                                    and -59.3 ps at FF into the partitions, flat
                                                    functional bound -52.0 ps at SS
layout-3   lockup latches          17 BUFx12, at    top's own mean 987.0 ps, partitions' 985.7 ps at
                                   SS               SS, flat shift hold -22.7 ps at FF on the chain
                                                    inputs
layout-4   lockup latches          14 BUFx12, at    flat shift hold +31.7 ps at SS and +10.5 ps at
                                   SS and FF        FF, sign-off's electrical check failed the
                                                    ``core_clk`` port with two loads
layout-5   lockup latches          14 BUFx12, at    released, the second mux fed from the first,
                                   SS and FF        top's electrical check 13 of 13
=========  ======================  ===============  =================================================

Layout-2 showed that the gap does not stop at the chain outputs. Its worst
flat shift hold ran on a functional path from the top's registers into a
partition (``u_cfg_regs.recenter[1]`` to
``u_lane1/u_stream.restart_count_q[2]``). The kit's scan flops keep an
unconditional hold check on D beside those conditioned on ``!SE``, so the
timer checks these paths in shift mode. The functional bound of 700 ps from
``scan_in[62]`` into ``u_lane3`` failed too, because the top's hold repair
had padded the chain inputs against the top's own mean, 355 ps before the
flat one. No pad on eight ports covers these paths, and the balance removes
the gap on all of them. Flat shift setup and hold at SS and FF
(``make flat-timing``) and the capture timing check (``make capture-timing``)
cover them. The layouts are recorded in ``insertion-2``, and ``release-1-2``
repeats layout-5.

Targets of release 1.2
----------------------

Release 1.2 rebuilds the trees of both levels as above. Several of its
targets are tighter than the specification's limits, which still hold, and
the checks report the targets apart from those limits.

======================================  ==============================  ==========================
Figure                                  Target                          Checked by
======================================  ==============================  ==========================
flat ``core_clk`` insertion, SS         at most 450 ps                  ``make check-clocks``
each partition's ``core_clk`` tree,     at most 200 ps                  ``make check-clocks``
pin to latest sink, flat
flat ``pe`` and trim slack from the     at least +70 ps                 ``make flat-timing``
pin, SS
setup, each level, every mode and       at least +10 ps                 sign-off,
corner, and flat                                                        ``make flat-timing``
hold, the same                          at least +5 ps                  sign-off,
                                                                        ``make flat-timing``
``lane_clk`` insertion and skew         at most 350 ps and 80 ps        ``make check-clocks``
``core_clk`` skew, flat                 at most 100 ps                  ``make check-clocks``
each Gray bus                           bits within 150 ps, no bit      ``make check-gray``
                                        over 700 ps
SLVT cells                              at most 28%                     ``make vt-share-LEVEL``
power on the workload, TT               lane 22.9 mW, block 170 mW      sign-off's power check
                                        (2% above release 1.1.2)
top static drop                         at most 2.0% per rail           sign-off's IR check
======================================  ==============================  ==========================

Layout-2 and layout-4 were checked flat, and sign-off's slack, electrical
and clocks checks were run on their tops. Layout-4 met every flat check and
target. Its figures below come from ``insertion-2``, which gives no flat
``core_clk`` skew or sign-off slack for it.

========================================  ====================  ====================  ==============
Figure                                    layout-2              layout-4              Target
========================================  ====================  ====================  ==============
flat ``core_clk`` insertion, SS           404.7 ps              376.5 ps              450 ps
partitions' ``core_clk`` trees from       167.6 to 172.1 ps     169.7 to 172.8 ps     200 ps
their pins, flat
``lane_clk`` insertion and skew           303.5 ps and 43.1 ps  305.5 ps and 64.1 ps  350 and 80 ps
``core_clk`` skew, flat                   30.9 ps                                     100 ps
top's sign-off setup, worst               +37.8 ps                                    +10 ps
top's sign-off hold, worst                +9.3 ps                                     +5 ps
flat ``pe`` and trims from the pin, SS    +68.0 ps              +75.7 ps              +70 ps
flat setup, functional mode, SS           -52.0 ps              +18.8 ps              +10 ps
flat hold, functional mode, SS and FF                           +31.7 and +10.5 ps    +5 ps
flat hold, shift mode, SS and FF          -104.8 and -59.3 ps   +31.7 and +10.5 ps    +5 ps
========================================  ====================  ====================  ==============

Layout-2's flat setup and hold misses are the shift gap of the top (Shift
balance at the top). Its ``pe`` and trim registers had not yet left their
leaves, because the twins were hung on the leaf nets themselves. Layout-4's
``lane_clk`` skew rose because these registers now lead the mean by about
26 ps. Layout-4 still failed sign-off's electrical check at the ``core_clk``
port (Clocks, above). The release build (``release-1-2``) repeats layout-5 and
gives its figures.

Sample capture
--------------

The AFE launches each sample word from its own clock, so the word is stable at
the pins from 380 ps to 941 ps after the rising edge of ``laneN_clk`` at the
pin. The lane captures it on the falling edge, which reaches the capture flops
half a period (470.5 ps) after their rising edge, that is, the tree's
insertion plus 470.5 ps after the pin edge. With the planned 350 ps tree that
is 820.5 ps, which leaves 440 ps of setup and 120 ps of hold in the window
before skew, flop times and uncertainty. A smaller insertion at the FF corner
moves the edge towards the start of the window, so setup binds there as much
as at SS.

The falling edge depends on the duty cycle of ``laneN_clk``. The AFE holds it
to 50% within 5% of the period, so the edge may come 47 ps early or late. The
constraints of both levels add the 47 ps to the uncertainty of every
half-cycle transfer on a lane clock (rise to fall and fall to rise), which
gives 75 ps for setup and 55 ps for hold there.

``pe`` and ``trim_*`` go the other way. They leave registers on the lane tree,
so at the pin they change the insertion plus the flop and wire delay after
the pin edge, and the CDR needs them 420 ps before the next edge. At 350 ps of
insertion the register and its wire may take at most 143 ps after 28 ps of
uncertainty, so these registers are placed at their pins, and ``pe`` is the
tightest of the lane interfaces.

Both interfaces are timed from the clock at the pin at each level and flat
(``make flat-timing``, which reports the sample window and the output margin
at SS and FF). On the layouts of release 1.0 (run ``checks-7``):

=====================  ==========  ==========  ==========  ==========
Slack, ps              Sample      Sample      ``pe`` and  ``pe`` and
                       setup       hold        trims,      trims,
                                               setup       hold
=====================  ==========  ==========  ==========  ==========
lane alone, SS         +20.1       +172.2      +43.2       +291.9
lane alone, FF         +19.5       +277.6      +226.4      +165.1
block flat, SS         +44.8       +193.7      +77.0       +316.0
block flat, FF         +50.6       +288.3      +261.9      +176.9
=====================  ==========  ==========  ==========  ==========

The partition alone has less slack than the block flat because its budgets
carry the top's longest port buffer with room to spare (below).

Clock gating
------------

The lane draws 27.09 mW at TT on the workload (run ``signoff-lane-10``):
13.86 mW in its 7,354 flops, 9.47 mW in combinational cells and 3.77 mW in
the clock network. Nearly all of a flop's power is internal power at its
clock pin, which it pays on every edge whether its data moves or not. About
2,750 lane flops hold their value for long stretches. The coefficients change
only when an update arrives from the coefficient buffer, which happens in
2.0% of lane cycles on the workload, and the thresholds only after an update
of the DFE tap or the data level. Each word of the two continuous buffers is
written once in 16 cycles. These groups take gated clocks from the clock gate
wrapper, with enables taken from the update and write logic that is already
there. Every other lane register keeps the free clock.

The coefficients are split into groups of at most ten words, one register
array to a group, so that each gate stands near its own flops and opens only
for its own indices. An update of offset 23 clocks the 80 flops of offsets
20 to 29 and no others, and a gain update, which only moves the trim port
registers, opens no gate at all.

===============  ==========================  =====  =====  ===============================  ==============
Group            Registers                   Gates  Flops  Enable                           Opened by
===============  ==========================  =====  =====  ===============================  ==============
offsets          ``offset``, ten words a     5      400    ``update_valid`` and an index    lane reset
                 gate                                      of the gate's ten
skews            ``skew``, ten words a gate  5      400    ``update_valid`` and an index    lane reset
                                                           of the gate's ten
FFE taps         ``tap``, one word a gate    2      16     ``update_valid`` and the tap's   lane reset
                                                           index
DFE tap          ``dfe_tap``                 1      8      ``update_valid`` and index 154   lane reset
data level       ``level``                   1      8      ``update_valid`` and index 155   lane reset
thresholds       ``bound``, ``unreachable``  1      132    ``threshold_load``               lane reset
decision words   ``storage_q`` of word i of  16     800    ``write_enable`` with the write  nothing (reset
                 the decision buffer                       pointer's low four bits at i     tied low)
record words     ``storage_q`` of word i of  16     992    ``write_enable`` with the write  nothing (reset
                 the record buffer                         pointer's low four bits at i     tied low)
total                                        47     2,756
===============  ==========================  =====  =====  ===============================  ==============

The FFE taps take one gate each, so their count follows ``FFE_TAPS`` (two
here, up to four). ``threshold_load`` is one new flop on the free clock.

We estimate the savings from the per-instance power report of
``signoff-lane-10`` as 1.4 mW for the coefficients, 0.2 mW for the
thresholds, 1.2 mW for the decision words and 1.5 mW for the record words,
4.4 mW in all. Each counts the group's own flops (1.07, 0.17, 0.99 and
1.23 mW) and the share of the leaf clock buffers that drive them (0.38, 0.06,
0.37 and 0.45 mW), scaled by the share of cycles in which the gate is shut
(98%, nearly all, and 15 in 16), less about 2 uW for each gate, whose clock
pin still toggles every cycle. A coefficient gate that opens only for its own
indices is shut more often than one gate on every update, so the coefficient
figure errs on the low side. The rebuilt trees and the data that still
reaches a stopped flop's D pin will move these figures. The 4.4 mW
would bring the lane to about 22.7 mW, 16% less than now and under the
release's goal of 24.4 mW. Four lanes would give the block about 17.7 mW,
more than the 13.3 mW that its goal of 172 mW asks of 185.31 mW (run
``signoff-top-7``).

Measured on the rebuilt layouts (``release-1-1``), the lane takes 22.67 mW
and the block 167.69 mW. The three gated units lost 4.24 mW of the 4.42 mW
that the lane saved, and the clock network fell from 3.87 to 2.87 mW.

Enables and clears
~~~~~~~~~~~~~~~~~~

A gate can replace an enable only if every change of its registers falls in
a cycle in which the gate is open, and every clear of them opens it. Each
group meets that as follows.

* A coefficient word changes only on a lane reset or an update of its index.
  The wrapper's reset input opens the gate for the first. For the second, the
  enable is the OR of the group's own word write enables, each of which is
  ``update_valid`` with the index of ``update_data`` equal to the word's. Both
  come straight from flops in the coefficient buffer (``update_valid_q`` and
  ``update_data_q``), so the enable has nearly the whole cycle. The words keep
  their write enables behind the gate. A core reset alone leaves these
  registers as they are, and ``coef_rst`` acts only on ``waiting``, so no
  clear is lost behind a gate.
* The thresholds are computed every cycle and follow ``dfe_tap`` and
  ``level`` one cycle later. Gated on the update they would keep the
  thresholds of the old tap and level. Their gate opens on
  ``threshold_load``, which a lane reset sets and which otherwise takes the
  OR of the write enables of ``dfe_tap`` and ``level`` themselves, not a
  second compare of their indices. An update of index 154 in cycle t writes
  ``dfe_tap`` at the end of t and opens the threshold gate in t+1, so
  ``bound`` takes the new tap at the end of t+1, exactly as before. Updates
  of 154 and 155 in t and t+1 load the thresholds in t+1 and t+2, and an
  update in the first cycle after a reset finds ``threshold_load`` already
  set by the reset.
* A storage word has no reset. The gate of word i opens when
  ``write_enable`` is high and the low four bits of the write pointer are i,
  which is exactly when the word was written before, so the write data goes
  to the flops without a multiplexer. These gates have their reset input
  tied low, because the pointers alone decide which words are read. The
  pointers are cleared by ``lane_clear`` and ``core_clear`` after a reset of
  either side, a slip or a ``recenter``, and they keep the free clock, so
  these clears act as before.

The registers below keep the free clock.

========================================  ==============================================================
Registers                                 Reason
========================================  ==============================================================
``waiting``                               set by ``coef_rst`` as well as by the lane reset
``trim_valid``                            a one-cycle strobe, which behind the update's gate would stay
                                          high and send a trim every cycle until the next update
``threshold_load``                        a one-cycle strobe, as ``trim_valid``
``trim_index``, ``trim_value``, ``pe``,   port registers
``sample_fall``, ``odd_fall``
coefficient buffer                        pointers cleared by ``core_clear`` and ``lane_clear``, storage
                                          words that take ``coef_data`` from the port, and
                                          ``update_valid_q`` and ``update_data_q``
pointers, Gray registers, synchronizers   cleared by restarts and resets, and the launch and capture
and reset handshakes of every buffer      flops of the 24 Gray buses
``read_data_q`` of both buffers           port registers, loaded every core cycle while running
the datapath pipeline                     a new word in every stage every cycle
========================================  ==============================================================

The wrapper opens its gate while its reset input is high, so the coefficients
and thresholds take their reset as before, and the minimum reset length of
16 cycles, which counts one gated edge, stands. The wrapper's reset is the
lane's synchronized reset itself, the same signal that clears the
coefficients. After a lane reset the coefficient buffer delivers no update
for several cycles, because its lane side holds until the core side has seen
the reset. An update in the first cycle after the reset would still be
taken, since the gate latches its enable in the low phase of that cycle, just
as the enable multiplexer took it before. The buffer's output register can
still hold an update in the first cycle of a lane reset, and there the reset
wins, as it did before.

Clock tree
~~~~~~~~~~

A gate takes 40 to 130 ps at SS for 6 to 23 fF of load, so its flops hang on
a small subtree behind it, and the coefficient gates, each among the
datapath columns of its own sub-converters, are leaf-level cells like the
storage-word gates. The tree builder balances these branches against the
rest of the tree by itself. The small gated leaves (mostly 16 to 25 pins,
where the 1.0.1 leaves drove about 40) gave the 1.1 tree half again as many
leaf buffers and one more level above them (path depth 7 to 9, against 7),
and every ungated register passes that level too (run ``insertion-1``).

The leaves of the ungated tree are filled to 48 register clock pins
(``clock_cluster_size``), where the tree builder fills them to about 30 by
itself. That took the ungated leaves from 145 to 101, the tree buffers'
internal power from 1.14 to 0.82 mW and the lane's workload power from 22.976
to 22.596 mW, and it brings the capture flops' clock about 10 ps later
(run ``repairs-2``).

That level matters at the lane's output registers. The ``pe`` and trim
registers (``pe``, ``trim_index``, ``trim_value`` and ``trim_valid``, 23
flops on the free clock) launch outputs that are timed from the clock at the
pin, so a later clock comes straight off their margin. In 1.1 they passed one
more BUFx12 (+38.4 ps at SS), and flat ``pe`` fell from +77.0 to +52.6 ps.

These registers therefore get a branch of their own. After the tree builder
has built the lane tree, each of their four leaf groups gets a twin of its
leaf buffer, placed beside the leaf, and the group's clock pins move to the
twin. The twin is fed from a net of the same ungated ``lane_clk`` tree within
40 um of the leaf. The nets are ranked by the arrival that they promise, and
the best eight are tried in place, each with one buffer (BUFx12, BUFx4f or
BUFx2) or with a BUFx2 delay buffer ahead of a BUFx12. The flow keeps the net
and cells that bring the group nearest to 25 ps ahead of the ``lane_clk``
mean at SS and FF, and never more than 40 ps ahead at the flow's estimate.
Sign-off holds every port register within 47 ps (5% of the period) of the
mean at SS and at FF, and the 7 ps between are left for extraction. A whole
tree level was worth 46 to 60 ps here, too early for that rule, and the
parent's level only 0 to 10 ps, so 1.0.1's arrival of 243.7 ps is not the
aim. In layout-3, whose lane layout-4 and layout-5 keep, every group took a
BUFx2 ahead of a BUFx12, and the four groups sit 22.5, 23.6, 25.8 and
25.9 ps ahead of the mean.

The paths into these registers lose what the outputs gain. The worst of them,
from ``partial_carry`` into ``pe[6]``, read +56.1 ps at SS in the lane's
sign-off of release 1.1.2 (run ``release-1-1-2``), and setup repair must keep
them above the +10 ps target.

The sample capture flops (``sample_fall`` and ``odd_fall``, on the falling
edge, each leaf net with its extra ``capture_delay`` buffer) stay on the tree
as they are. An earlier capture clock comes straight off the sample setup
margin (+20.1 ps at SS and +19.5 ps at FF for the lane alone, run
``checks-7``). Their offset from the mean must stay within the same 47 ps.
It was 37.2 ps after the mean at SS in 1.1 (run ``release-1-1``), so the
mean may move about 10 ps earlier at most.

The gated flops are 39% of the tree's 7,026 sinks, so a gated set that
arrives 14 ps earlier than the rest on average moves the mean 5.5 ps earlier,
and a late one moves it later by 0.39 of its bias. Where the gated branches
pull the mean towards the edge of either rule, they get a delay buffer after
the gate, which costs power only when the gate opens. The capture flops are
not moved instead, because that costs sample margin one for one.

The tree is accepted when each of these holds after it is built, at SS and
at FF:

* sample setup and hold, and ``pe`` and trim setup and hold, from the clock
  at the pin (``make flat-timing``, lane alone and block flat), with flat
  ``pe`` and trims at their release target;
* the offset from the mean arrival of ``sample_fall``, ``odd_fall``, ``pe``
  and the trim registers, listed before and after, within sign-off's 47 ps;
* insertion at most 350 ps and skew at most 80 ps on the lane tree
  (``make check-clocks``), which reads every register behind a gate through
  the timer and fails on one with no clock arrival;
* setup at SS of the paths from the coefficient and threshold registers into
  the datapath, whose launch is now behind a gate, and of the paths into the
  ``pe`` and trim registers, whose capture is now earlier.

A storage word is read across the crossing at least two read cycles after
its pointer is launched, and the path is bounded at 700 ps like every other
crossing path. Its gated clock can come up to the tree's skew after the
pointer's, which that margin covers. The pointers and their synchronizers
keep the free clock, so the 24 Gray buses are launched and captured as
before, and the crossing constraints still find the words by their
``storage_q`` names.

Enable timing
~~~~~~~~~~~~~

An ICG latches its enable while the clock is low and closes at the rising
edge, so an enable has the whole cycle, less the gate's setup and the lead
of the gate's clock pin over the flops that launch the enable. At SS that
leaves 941 ps less 28 ps of uncertainty, about 75 ps of setup (the kit's ICG
at tree slews) and up to 100 ps of lead, about 740 ps. The longest enable, a
storage word's, passes the five-bit full compare of the write pointers, the
write condition and a four-bit word decode, about ten cells. A coefficient
enable is an eight-bit compare of a registered index and the lane reset.
Hold at the gate gains the same lead, and it is repaired with every other
path in both modes. Should a storage word's enable end with less than about
100 ps, a one-hot word select registered a cycle early (16 flops a buffer)
takes the decode off the path.

Gates in scan
~~~~~~~~~~~~~

Gated flops stay in their chains. A gated branch belongs to the tree of its
root, so its flops are stitched by location with the other flops of that
tree, and the chain counts do not change. Every gate has the lane's
``scan_en`` pin on its test enable, which holds it open in shift mode, so
each flop still moves one place per shift. The kit's ICG has a clock arc from
its clock pin to its output whatever the test enable, so the timer times the
gated flops in shift mode like any other, and the flow's shift-mode hold
repair covers them. In capture ``scan_en`` is 0 and each gate follows its
enable, so a gated flop captures only where the loaded pattern opens its
gate. ``scan_en`` must fall before the low phase ahead of the capture edge,
which a 10 ns shift clock gives.

Simulation
~~~~~~~~~~

The gated clocks come only from the wrapper's ICG cell, a latch and an AND,
never from a procedural assignment, so a gated flop samples its data in the
same time step as the free flops and takes the value from before the edge.
Every bench drives ``scan_en`` to 0. An unknown ``scan_en`` or an unknown
latch before its first low phase gives an unknown gated clock, which a lane
reset clears for the coefficients and thresholds, and a known
``write_enable`` for the storage words.

Tests
~~~~~

The locked testbench runs unchanged. The lane datapath testbench
(``tests/lane/rxdsp_lane_core_tb.sv``) and the lane buffer testbench
(``tests/lane/rxdsp_lane_buffers_tb.sv``) check every gate on every edge, so
that a gate stuck open or wired to the wrong enable fails a test rather than
only wasting power.

=======================================  ================================================================
Case                                     Test
=======================================  ================================================================
each coefficient gate opens exactly in   lane datapath testbench, which counts the edges of every gate
a reset or an update of its indices,     in every cycle against the inputs and ``threshold_load``
and the threshold gate in a reset or
with ``threshold_load``
``threshold_load`` follows a reset or a  lane datapath testbench, every cycle
write of ``dfe_tap`` or ``level``
word gate i opens exactly when           lane buffer testbench, every lane cycle
``write_enable`` is high and the write
pointer is at i
thresholds after a tap or level update   single and back-to-back updates of index 154 and 155 in the lane
                                         datapath testbench, whose decisions a stale threshold would
                                         change
core reset alone                         ``test=core_reset``, the core reset of the lane datapath
                                         testbench (the lane keeps its coefficients and waits), and the
                                         core resets of the lane buffer testbench
lane reset alone, and an update in its   ``test=lane_reset``, the lane resets of the lane datapath
first cycle after                        testbench, each with an update in its first cycle after, and the
                                         lane resets of the lane buffer testbench
lane and core reset together             ``test=reset_sweep`` and the lane buffer testbench
a lane reset in each cycle of an         lane buffer testbench (the reset pin falls from six core cycles
update's path                            before an update is offered to six after, which starts the reset
                                         in the core write, the pointer crossing, the delivery and the
                                         cycle after), and lane datapath testbench (a reset starting in
                                         an update's cycle and in the cycle after, for offsets, skews,
                                         taps, the DFE tap and the level)
minimum reset length, random start       every reset of both unit testbenches is 16 cycles, and both run
state                                    in four states and from random two-state starts of the
                                         datapath and the buffers
slip and ``recenter``                    ``test=wander``, and the overflow, underflow and ``recenter``
                                         of the lane buffer testbench, which checks every word read
trim strobe                              the lane datapath testbench, which checks ``trim_valid`` in
                                         every cycle
no unknown control output after reset    the four-state check of the block, with ``scan_en`` at 0
=======================================  ================================================================

Other changes
~~~~~~~~~~~~~

The storage words lose their enable multiplexers with their gates, about 4%
of the lane's synthesized cell area. On the 1.0 core of 99.9 um that left a
starting utilization of 54.3%, out of the two-point band around 58%, so the
outline was derived again by the floorplan's own rule (table above). The
partition step, the channels, the top's outline, the pin positions at both
levels, the AFE slice's width and the assumed bump points follow from it; the
south-edge pin order, the bump rule and the pad model are unchanged.

The coefficient buffer's storage (128 flops on ``core_clk``) stays on the
free clock. Its words take ``coef_data`` from the port, so they are port
registers of the core tree, which the rule above keeps off gated branches,
and the enable would have only about 125 ps after the port budget for about
0.2 mW. The corrected samples' delay line (``delayed`` in the lane core,
1,250 flops and 2.75 mW) is not changed in this release either. Turning it
into a store of five words, each written once in five cycles behind its own
gate, changes the datapath and not only its clocking, and its saving would
have to count the power of the data that still reaches the stopped flops.

Operand isolation is not proposed. Every arithmetic unit of the lane takes a
new word every cycle, and the threshold arithmetic, whose inputs move only on
an update, already draws no switching power between updates.

Port budgets
============

The top's budgets are the specification's. Each partition's budgets are
derived from them.

====================================  =============  ==============  ==============  ==============
Top ports                             Clock          Counted from    Input           Output
====================================  =============  ==============  ==============  ==============
``laneN_sample``, ``_sample_odd``     ``laneN_clk``  pin             0 to 380 ps
``laneN_pe``                          ``laneN_clk``  pin                             0 to 420 ps
``laneN_trim_*``                      ``laneN_clk``  pin                             0 to 420 ps
``dec_data``, ``dec_valid``           ``core_clk``   mean arrival                    0 to 470 ps
``cfg_in_*``, ``cfg_out_*``           ``core_clk``   mean arrival    0 to 520 ps     0 to 520 ps
``scan_in``, ``scan_out``             ``scan_clk``   mean arrival    0 to 3 ns       0 to 3 ns
resets                                none                           700 ps bound
====================================  =============  ==============  ==============  ==============

The lane interfaces count from the lane clock at the block pin, because the AFE
launches the samples and takes ``pe`` back on that clock as it stands at the
pin. Every other budget counts from the mean clock arrival at the registers.
The specification gives no budget for ``laneN_trim_*``. They go to the same
AFE on the same clock as ``laneN_pe``, so we use the same 420 ps, counted the
same way.

======================================  ============  ==============  ==============  ==============
Partition ports                         Clock         Counted from    Input           Output
======================================  ============  ==============  ==============  ==============
``sample``, ``sample_odd``              ``lane_clk``  pin             0 to 420 ps,
                                                                      falling edge
``pe``, ``trim_*``                      ``lane_clk``  pin                             0 to 470 ps
``dec_*``, ``err_*``, ``coef_ready``,   ``core_clk``  mean arrival                    0 to 613 ps
``status_*``
``coef_data``, ``coef_valid``,          ``core_clk``  mean arrival    0 to 613 ps
``recenter``
``scan_in``, ``scan_out``               ``scan_clk``  mean arrival    0 to 4 ns       0 to 5 ns
``lane_rst_n``, ``core_rst_n``          none                          700 ps bound
======================================  ============  ==============  ==============  ==============

The lane budgets of a partition count from ``lane_clk`` at the partition pin,
so its tree's insertion lies inside them, as it lies inside the block's. The
top's share is what lies between the two pins. ``laneN_clk`` runs from the
block pin to the partition pin straight above it on a bare wire, while each
sample bit, ``pe`` bit and trim bit passes a port buffer at the top. Moving
that share across the pin gives the partition's budgets:

* sample input, longest: 380 ps plus the top's latest data delay less its
  earliest clock delay,
* sample input, shortest: 0 ps plus the top's earliest data delay less its
  latest clock delay,
* ``pe`` and trims, longest: 420 ps plus the top's latest clock delay and
  latest data delay,
* ``pe`` and trims, shortest: 0 ps plus the top's earliest clock and data
  delays.

``make lane-budgets`` measures the top's delays on the routed top with the
partition's views, derives these figures at SS and FF, and fails when a
budget in ``constraints/rxdsp_lane.interfaces.sdc`` is looser. On the layouts
of release 1.0 (run ``checks-7``):

=====================  ==============  ==============  ==========  ==========
Figure, ps             Top's delays,   Top's delays,   Derived     Partition
                       SS              FF              (worst)     budget
=====================  ==============  ==============  ==========  ==========
clock, pin to pin      2.0 to 2.8      1.0 to 1.4
sample data            14.3 to 31.2    8.4 to 14.1
``pe`` data            26.4 to 30.7    14.0 to 16.3
trim data              19.1 to 33.8    10.5 to 17.8
sample in, longest                                     409.1       420
sample in, shortest                                    7.1         0
outputs, longest                                       456.5       470
outputs, shortest                                      11.5        0
=====================  ==============  ==============  ==========  ==========

The longest budgets are rounded up to leave the top's repair about 10 ps. The
shortest stay at 0 ps, because the top's port buffers always take longer than
its clock wire, so the derived figures can't go below 0.

A core-side path between a partition and the top's logic has 941 ps less
28 ps of uncertainty, 913 ps. We keep 100 ps of it for the skew of
``core_clk`` across the hierarchy, because each level counts its budgets from
its own mean clock arrival and the two means can differ by that much. Of the
remaining 813 ps the partition gets 300 ps and the top 513 ps. The partition's
side is short, because its core-side outputs leave flops at the north edge
(``coef_ready`` through a four-bit compare of two registered pointers) and its
inputs reach their first flop through a few gates. The top's side includes up
to 200 um of wire across the north strip to the shared LMS engine and the
update decision that ``coef_ready`` feeds. The partition's constraints
therefore set input and output delays of 613 ps (913 ps less 300 ps) on these
ports, with minimum delays of 0. Flat timing of the whole block checks the
joined paths, hold included.

In shift mode the top's 3 ns on the scan ports leaves 7 ns for the wire from
the block pin to the partition and the first or last flop of the chain. Each
partition chain starts on a falling-edge flop, which captures 5 ns after the
rising edge, so the partition takes its scan inputs 4 ns after the edge and
its scan outputs 5 ns before the next, which leaves the top's wiring 1 ns on
the way in and 2 ns on the way out.

Scan
====

Flops are replaced by scan flops after the floorplan (SDFH, and SDFL for the
falling-edge capture flops, both with QN only, so the chains invert) and are
stitched by location after a first global placement. Each partition has 16
chains and the top 8, 72 at the block's pins, each of at most 1,000 flops. A
chain stays within one clock tree, and a partition's chains are shared
between its lane and core trees in proportion to their flops, at least one on
each. The falling-edge flops stand at the head of their chains, ahead of the
rising-edge flops, so that every shift moves each bit exactly one place. The
partitions' chains are brought to the top's ports unchanged. Clock gates are
ICG cells behind a wrapper, with their scan enable on ``scan_en``.

Scan enable
-----------

``scan_en`` is constant in both timed modes, so only its slew, load and
fanout matter. At each level the port buffer drives the SE pins of the scan
flops and the test enables of the clock gates, and at the top also the four
partitions' ``scan_en`` pins. The flow builds the net as a buffer tree of its
own at placement, right after the port buffers and before the general
repair.

Timing-driven placement has by then buffered the net with pairs of
inverters. The step takes them out and brings every load back onto the net,
and a load behind an odd number of inverters stops it. The loads are split
by bisection across the longer side of their spread into groups of at most
24, and a BUFx6f_ASAP7_75t_R at the middle of each group drives it. The
buffers are then grouped the same way, until the port buffer drives at most
24. The tree buffers are held from later repair (``dont_touch``), because
the resizer works on its own estimate. On the layout trial of
``insertion-1`` its repair had left one BUFx2 driving 37 SE pins of the
``u_align`` history (net ``net10``), which sign-off read at 0.33 ns against
its 0.32 ns.

=========  ======================  ======  =====================
Level      Placement's buffers     Loads   Tree buffers by level
           taken out
=========  ======================  ======  =====================
lane       404                     7,402   512, 32, 2
top        277 (layout-2),         3,263   256, 16
           281 (layout-3)
=========  ======================  ======  =====================

The step groups by count and reads no slew, so nothing in the flow holds
these nets to its slew margin of 15% below sign-off's limit (0.272 ns at
SS). The flow's stage reports list every pin over the slew limit, and in
layout-3 they are empty at both levels. Sign-off's electrical check passed 13
of 13 on the tops of layout-2 and layout-5. The worst slew in either mode at
SS was 0.137 ns and 0.206 ns, each at a tree buffer's input
(``scan_en_tree5657/A`` and ``scan_en_tree5212/A``). The lane's tree goes
through sign-off's electrical check in ``release-1-2``.

Resets
======

Each reset is synchronized in its own domain and used synchronously, because
the kit's scan flops have no reset pin. The clock gate wrapper opens its gate
during reset, so gated flops are reset too. The storage words of the
continuous buffers have no reset, and their gates take none. The minimum
length of every reset and what it clears are in ``interface.rst``.

RTL freeze
==========

The RTL is frozen as of commit ``a1d2f0c``, the last change to ``rtl/``. Both
levels had then been routed and run through a whole sign-off, the review
findings R1 to R12 and C1 to C6 had their tests, and the top's model found no
disagreement with the RTL. From here on every change to ``rtl/`` names, in its
commit message, the report, review finding or failing test that calls for it.
Release 1.1 changes the lane's clocking for power alone (Clock gating above),
with the power report of ``signoff-lane-10`` as the reason. Continuous
integration counts line and branch coverage at both levels from the freeze on
(90% each).
