======================
rxdsp interface
======================

rxdsp takes four lanes of 26.5625 GBd PAM4 from an interleaved ADC, 25
six-bit samples per lane clock, and gives 200 aligned decision bits per core
clock. This page states what is seen at the ports and in the registers of the
block (``rxdsp``) and of the lane partition (``rxdsp_lane``), exactly enough
to write a testbench from. Every clock is 1.0625 GHz (941 ps). All arithmetic
is two's complement, and ``>>>`` is an arithmetic shift (rounding towards
minus infinity). ``sat_n(v)`` clamps ``v`` to the range of an n-bit signed
number.

Top ports
=========

N is 0 to 3. All ports are sampled or launched on the rising edge of their
clock, except the sample buses, which the lane captures on the falling edge
of its clock (see `Sample capture`_).

====================  ===  =====  ==============  ==========================================
Port                  Dir  Width  Clock           Function
====================  ===  =====  ==============  ==========================================
``laneN_clk``         in   1                      lane word clock from the CDR
``laneN_sample``      in   150    ``laneN_clk``   25 ADC samples, sample i in bits 6i+5:6i
``laneN_sample_odd``  in   1      ``laneN_clk``   1 when the word comes from sub-converters 25-49
``laneN_pe``          out  8      ``laneN_clk``   Mueller-Muller phase error, signed
``laneN_trim_valid``  out  1      ``laneN_clk``   gain trim strobe to the AFE
``laneN_trim_index``  out  6      ``laneN_clk``   sub-converter 0-49
``laneN_trim_value``  out  8      ``laneN_clk``   gain trim, signed
``laneN_rst_n``       in   1      asynchronous    lane reset, active low
``core_clk``          in   1                      core clock
``core_rst_n``        in   1      asynchronous    core reset, active low
``dec_data``          out  200    ``core_clk``    aligned decisions, lane N in bits 50N+49:50N
``dec_valid``         out  1      ``core_clk``    ``dec_data`` holds aligned decisions
``cfg_in_data``       in   32     ``core_clk``    configuration packet words
``cfg_in_valid``      in   1      ``core_clk``
``cfg_in_ready``      out  1      ``core_clk``
``cfg_out_data``      out  32     ``core_clk``    response words
``cfg_out_valid``     out  1      ``core_clk``
``cfg_out_ready``     in   1      ``core_clk``
``scan_clk``          in   1                      shift clock, 100 MHz
``scan_mode``         in   1      static          selects ``scan_clk`` at every clock root
``scan_en``           in   1      ``scan_clk``    shift enable
``scan_in``           in   72     ``scan_clk``    chain inputs
``scan_out``          out  72     ``scan_clk``    chain outputs
====================  ===  =====  ==============  ==========================================

Chains 16N to 16N+15 are those of lane partition N, brought out unchanged,
and chains 64 to 71 are the top's own. In the RTL the scan outputs are driven
low and the scan inputs are unread. Chains are stitched in the layout.

In functional operation ``scan_mode`` and ``scan_en`` are 0.

Lane partition ports
====================

==================  ===  =====  ==============  ==========================================
Port                Dir  Width  Clock           Function
==================  ===  =====  ==============  ==========================================
``lane_clk``        in   1                      as ``laneN_clk``
``sample``          in   150    ``lane_clk``    as ``laneN_sample``
``sample_odd``      in   1      ``lane_clk``    as ``laneN_sample_odd``
``pe``              out  8      ``lane_clk``    as ``laneN_pe``
``trim_valid``      out  1      ``lane_clk``    as ``laneN_trim_valid``
``trim_index``      out  6      ``lane_clk``
``trim_value``      out  8      ``lane_clk``
``lane_rst_n``      in   1      asynchronous    as ``laneN_rst_n``
``core_clk``        in   1
``core_rst_n``      in   1      asynchronous
``dec_data``        out  50     ``core_clk``    decision buffer read data
``dec_valid``       out  1      ``core_clk``    a decision word is read this cycle
``err_data``        out  62     ``core_clk``    error record buffer read data
``err_valid``       out  1      ``core_clk``    an error record is read this cycle
``coef_data``       in   16     ``core_clk``    coefficient update, index in 15:8, value in 7:0
``coef_valid``      in   1      ``core_clk``
``coef_ready``      out  1      ``core_clk``    the coefficient buffer accepts a word
``recenter``        in   1      ``core_clk``    one-cycle request to restart both continuous buffers
``status_slip``     out  1      ``core_clk``    one-cycle pulse for each slip of either continuous buffer
``status_reload``   out  1      ``core_clk``    the lane waits for a coefficient reload
``status_running``  out  1      ``core_clk``    both continuous buffers are being read
``scan_clk``        in   1
``scan_mode``       in   1
``scan_en``         in   1
``scan_in``         in   16
``scan_out``        out  16
==================  ===  =====  ==============  ==========================================

A transfer on ``coef_data`` happens in a cycle with ``coef_valid`` and
``coef_ready`` both high.

Symbols and samples
===================

Sample i of a word (bits 6i+5:6i) is the i-th in time, and comes from
sub-converter ``n = i + 25 * sample_odd``. Samples are signed, -32 to 31.

A PAM4 decision is a level index ``d`` from 0 (lowest) to 3 (highest), with
the symbol value ``a = 2d - 3`` (-3, -1, 1, 3). In every decision word,
symbol k (k = 0 first in time) is in bits 2k+1:2k.

Lane datapath
=============

Word t is the sample word captured in lane cycle t. The lane works on one
word per cycle. Values from a neighbouring word carry that word's index, so
``x[t-1][24]`` is the last corrected sample of the word before. Below,
``n(i)`` is the sub-converter of sample i of the word concerned, and
coefficients are those held in the lane's registers (see `Coefficients`_).

Offset:

  ``x[i] = 4 * s[i] - off[n(i)]`` (9 bits)

Skew, with ``x[-1]`` from the word before and ``x[25]`` from the word after:

  ``y[i] = sat10(x[i] - ((tau[n(i)] * (x[i+1] - x[i-1])) >>> 8))``

FFE, with ``T = FFE_TAPS`` (2 in this design) and ``y`` of neighbouring
words where ``k + 1 - j`` leaves 0 to 24:

  ``z[k] = sat10((c[0] * y[k+1] + c[1] * y[k] + ... + c[T-1] * y[k+2-T]) >>> 6)``

``c[0]`` is the pre-cursor tap, ``c[1]`` the main tap and the rest are
post-cursor taps.

DFE. The twelve thresholds are formed in the lane from the DFE tap ``h``
and the data level ``L``, for each previous symbol ``p`` (0 to 3) and each
level boundary ``l`` (0 to 2):

  ``thr[p][l] = h * (2p - 3) + (2l - 2) * L``

The decision for sample k, given the decision ``p`` for sample k-1, is

  ``d[k] = (z[k] > thr[p][0]) + (z[k] > thr[p][1]) + (z[k] > thr[p][2])``

Sample -1 is symbol 24 of the word before. After a lane reset the first
word's previous symbol is taken as 0.

Slicer error, with ``a`` the symbol values of the decisions:

  ``e[k] = z[k] - h * a[k-1] - L * a[k]`` (12 bits)

Phase error, a Mueller-Muller detector on the skew-corrected samples ``y``
(not the equalized ones, so that adaptation of the FFE and DFE taps cannot
cancel it):

  ``pe = sat8((sum over k = 0..24 of (y[k] * a[k-1] - y[k-1] * a[k])) >>> 5)``

where ``y[-1]`` and ``a[-1]`` come from the word before. ``pe`` is 0 while
the lane is in reset or waits for a coefficient reload.

Error record
------------

Every word gives one error record, for the symbol position ``q``, which is 0
for the first word after a lane reset and steps by one (modulo 25) every
word. Fields, from the most significant bit:

==========  ====  ============================================
Field       Bits  Content
==========  ====  ============================================
``n``       6     sub-converter of sample q
``e``       12    ``e[q]``
``dq``      2     ``d[q]``
``dq1``     2     ``d[q-1]``
``yp1``     10    ``y[q+1]``
``y0``      10    ``y[q]``
``ym1``     10    ``y[q-1]``
``ym2``     10    ``y[q-2]``
==========  ====  ============================================

That is 62 bits. Positions outside 0 to 24 take their values from the
neighbouring word.

Latency
-------

A word launched by the AFE at lane clock edge 0 gives its ``pe`` at the
output register on edge 12, so ``pe`` changes 12 lane cycles after the
word's samples. The limit is 14.

Sample capture
--------------

The sample buses and ``sample_odd`` are captured on the falling edge of
``lane_clk`` and re-registered on the next rising edge. The falling edge
lies inside the window in which the AFE holds the bus stable (380 ps to
941 ps after the rising edge at the pin) for any insertion delay of the lane
tree from -90 ps to 470 ps, so the capture does not depend on where the
tree puts the rising edge.

Coefficients
============

A coefficient update is 16 bits: index in bits 15:8 and value in bits 7:0.

=========  ===========  ======  =========================================
Index      Coefficient  Format  Use
=========  ===========  ======  =========================================
0-49       ``off[n]``   signed  offset of sub-converter n, quarter LSB
50-99      gain trim    signed  sent to the AFE as ``trim_index = index - 50``
100-149    ``tau[n]``   signed  skew of sub-converter n
150-153    ``c[j]``     signed  FFE tap j = index - 150, 64 is 1.0; j >= FFE_TAPS is ignored
154        ``h``        signed  DFE tap
155        ``L``        0-255   data level
255        done         -       ends a reload
=========  ===========  ======  =========================================

Other indices are ignored. The lane's registers reset to 0, except ``c[1]``
(64) and ``L`` (32). A gain update produces one cycle of ``trim_valid``
with ``trim_index`` and ``trim_value`` in the lane cycle after the lane
reads it from the buffer, unless the lane waits for a reload, in which case
it is dropped.

Reload. A lane waits for a reload after any reset of the coefficient buffer,
that is, after a lane reset or a core reset. While it waits, ``pe`` is 0,
gain updates are dropped and ``status_reload`` is high. Reading index 255
ends the wait. At the core side, ``status_reload`` is low while the buffer
is held in reset and rises when it runs again, so every reset, even one
during a reload, gives a new rising edge, and it falls when the core side
accepts index 255. The top starts a reload on each rising edge. Updates that
``coef_ready`` accepted in the two or three cycles before the core side
learns of a lane reset are lost, which the reload that follows makes good.
The top sends a reload as offsets (0-49), skews (100-149),
the ``FFE_TAPS`` taps, ``h``, ``L``, index 255, and then all 50 gain trims,
so every reload ends with the 50 trims reaching the AFE. The shared engine
serves each lane in one core cycle of every four, so a reload sends at most
one word every four core cycles, and a configuration access to the lane takes
some of those cycles. Skew n is therefore sent no earlier than
4 * (50 + n) core cycles after ``status_reload`` rises, and a whole reload of
155 words takes 620 to 660 core cycles, and 4 more for each slot that
configuration accesses to the lane take meanwhile: one for a coefficient
write or read, 156 for a save or restore, none for ops 1, 2 and 7.

The cycle in which ``status_reload`` rises after a lane reset, and with it
the start of the reload and the cycle of every trim that the reload sends,
is not specified. The core side of the buffer runs again once it sees both
the lane's reset request fall and, three lane cycles later, the lane side's
hold fall. Each reaches it through its own two-flop synchronizer, which may
resolve a cycle early or late, so the same release can start the reload a
core cycle earlier or later. A testbench must not expect a fixed cycle there.
After a core reset the buffer runs again within the RAM initialization,
before the top sends anything.

Elastic buffers
===============

Each lane has three buffers between ``lane_clk`` and ``core_clk``, each with
a Gray-coded write pointer synchronized into the read domain and a Gray read
pointer synchronized back, through two flip-flops.

=============  ==========  =====  =====  =======  ===================
Buffer         Direction   Width  Depth  Pointer  Flow
=============  ==========  =====  =====  =======  ===================
decisions      lane->core  50     16     5 bits   continuous
error records  lane->core  62     16     5 bits   continuous
coefficients   core->lane  16     8      4 bits   valid and not full
=============  ==========  =====  =====  =======  ===================

A pointer is seen two to three cycles late on the other side.

Continuous buffers. Both start together. Once both sides are out of reset,
the lane writes one word of each every lane cycle, the error record of word
t with the decisions of word t + 2, since decisions leave the datapath two
edges before the record. After a lane reset the first write holds the error
record of the first word after the reset, so the decisions of the first two
words are not delivered. The core side reads nothing until
the synchronized write pointer shows a fill of 6 or more in both buffers,
and from then on reads one word of each every core cycle, with
``dec_valid``, ``err_valid`` and ``status_running`` high. The true fill at
the first read is 8 or 9. The read side reports an underflow when the fill
that it sees is 0 at a read, and the write side an overflow when the fill
that it sees (its write pointer against the synchronized read pointer)
is 16 at a write. Either is a slip: ``status_slip`` pulses once, and both
continuous buffers restart (as for ``recenter``). The wander that a lane
can take from the start without a slip is at least 4 words either way. The
buffer bench saw underflow at 5.3 words and overflow at 6.1 to 6.9 words, and
a synchronizer that resolves a cycle late takes about one word off either
figure. No word is delivered in an underflow cycle, writes stop after an
overflow until the restart, and a slip or recenter during a reset or restart
is ignored.

``recenter`` (and every slip) resets both sides of both continuous buffers,
but no pipeline or coefficient, and the buffers start again as above, so the
fill returns to half depth.

Coefficient buffer. ``coef_ready`` is high when the buffer has a free entry
as the core side sees it and neither side is in reset. The lane reads one
entry per lane cycle while it is not empty.

Resets
======

Each reset pin is asynchronous, synchronized in its own domain and then used
synchronously. A reset of either side of a buffer is synchronized into the
other side and resets that side too, and each side starts only once it sees
the other side out of reset.

==================  ====================================================================
Reset               Effect
==================  ====================================================================
``laneN_rst_n``     lane N's datapath, coefficient registers and the lane side of its
                    three buffers; through the synchronizers, the core side of those
                    buffers. Lane N waits for a reload, and alignment ends.
``core_rst_n``      the whole top and the core side of every buffer, and through the
                    synchronizers the lane side of every buffer. Every lane waits for a
                    reload; lane coefficient registers keep their values until it comes.
==================  ====================================================================

The minimum length of each reset is 16 cycles of 941 ps (15.1 ns). It
covers the reset synchronizer (3 cycles), the crossing into the other
domain (3 cycles), one gated clock edge and the buffers' start handshake.

``core_clk`` must run whenever ``core_rst_n`` is high. The synchronizers and
the buffers' handshakes need its edges, so the block has no mode with a
stopped core clock. A host that has to stop it (for example while its PLL
relocks to lane 0) holds ``core_rst_n`` low for at least 16 core cycles
before the stop and for at least 16 core cycles after the clock runs again.
While it is stopped, the lane side of every buffer stays in reset, so every
lane keeps ``pe`` at 0 and sends no trim, and after the reset the block
starts as after any core reset. A stop without that reset is outside this specification. The lane
side of each continuous buffer then fills, sees the overflow and stops
writing, and when the clock runs again the core side reads up to two more
words before it sees the overflow and restarts the buffers as for a slip.
What ``dec_data`` and ``dec_valid`` show in those cycles is not specified.

A reset pin acts through its synchronizer, so the outputs follow it a few
cycles late. The figures are upper bounds, counted in edges of the clock
named after a pin changes, and allow one edge for each synchronizer that
resolves a cycle late. For example, a core reset reaches a lane's ``pe``
through the partition's core reset synchronizer (3 core edges), the buffer's
reset request (edge 4), its two-flop crossing into the lane (2 lane edges,
one more when late) and the ``pe`` register, 7 lane edges in the RTL, 9 when
both crossings resolve late and 10 with the core tree's extra insertion.

=========================================  ==================================
Event                                      Seen at the ports
=========================================  ==================================
``core_rst_n`` falls                       ``cfg_in_ready``, ``cfg_out_valid``
                                           and ``dec_valid`` low within 5 core
                                           edges
``laneN_rst_n`` falls                      ``laneN_pe`` 0 and
                                           ``laneN_trim_valid`` low within 5
                                           lane edges
``core_rst_n`` falls                       every ``laneN_pe`` 0 within 10
                                           lane edges
``core_rst_n`` rises                       ``cfg_in_ready`` high after the
                                           RAM initialization, 256 to 270 core
                                           edges later
the lane reads index 255 of a reload       ``pe`` follows the samples again
                                           from the second lane edge after
=========================================  ==================================

Timing of coefficients and outputs
==================================

Counted in lane edges after the AFE launches a word (edge 0), the word sees
an update that the lane has applied by these edges: offsets by edge 1, skews
by edge 2 (edge 3 for sample 24 and the next word's sample 0), FFE taps and
the thresholds by edge 4, and ``h`` and ``L`` in the slicer error by edge 10.
The word's decisions leave the datapath at edge 9 for the decision buffer,
its error record at edge 11 and its ``pe`` at edge 12. The first word after a
lane reset is the one registered at the first rising edge with the lane
reset released inside the lane.

Configuration packets
=====================

Packets arrive on ``cfg_in`` and responses leave on ``cfg_out``. A word
moves when valid and ready are both high. Once ``cfg_out_valid`` is high, it
stays high and ``cfg_out_data`` stays unchanged until the word moves. The decoder takes one packet at a
time and returns exactly one response for each, in order.

Header word:

=======  =======  =======================================================
Bits     Field    Meaning
=======  =======  =======================================================
31:28    op       operation, see below
27:26    lane     lane for coefficient, save, restore and histogram operations
25:24    -        must be 0
23:16    tag      any value, returned in the response
15:0     address  register address, coefficient index or histogram bin
=======  =======  =======================================================

==  ============  ==========  =============================================
op  Operation     Data word   Action
==  ============  ==========  =============================================
1   register      yes         writes the data word to register ``address``
    write
2   register      no          returns register ``address``
    read
3   coefficient   yes         sets the accumulator of coefficient ``address``
    write                     of ``lane`` to (data bits 7:0) << 24 and sends
                              the value to the lane
4   coefficient   no          returns the 32-bit accumulator of coefficient
    read                      ``address`` of ``lane``
5   save          no          copies the lane's 156 coefficient values into
                              its saved set
6   restore       no          copies the saved set into the accumulators and
                              sends every value to the lane, in index order
7   histogram     no          returns the count of bin ``address[7:0]`` of
    read                      ``lane``; with ``address[8]`` set the bin is
                              cleared as well
==  ============  ==========  =============================================

A data word follows the header exactly when op is 1 or 3, whatever the other
fields hold.

Response header: bits 31:28 the op, 27:26 the lane, 25:24 the status, 23:16
the tag and 15:0 the address, as received. For ops 2, 4 and 7 with status 0
a data word follows.

======  ===========  ====================================================
Status  Name         Cause
======  ===========  ====================================================
0       ok
1       malformed    op 0 or 8 to 15; bits 25:24 not 0; an address that
                     the op does not define (register not in the map,
                     coefficient index not 0-155, ``address[15:9]`` not 0
                     for op 7, ``address`` not 0 for ops 5 and 6)
2       truncated    the data word did not arrive within 64 cycles of
                     the header
======  ===========  ====================================================

A malformed packet changes nothing. A truncated packet is dropped, and the
next word is taken as a header. The data word may come up to and including
the 64th cycle after the header, and a packet still without it in the 65th
is truncated. An op 1 or 3 header that is also malformed and gets no data
word is answered as truncated (status 2).

``cfg_in_ready`` is low while the core is in reset and during the RAM
initialization after it (256 cycles), and while an operation is in
progress. Ops 1 and 2 are answered within 3 cycles of their last word,
ops 3, 4 and 7 within 12, and save and restore within 1,000.

Registers
=========

=======  =================  ====  ==========  ======================================
Address  Name               Type  Reset       Bits
=======  =================  ====  ==========  ======================================
0x000    ``ID``             RO    0x52580001
0x001    ``CONTROL``        RW    0           0 adapt enable, 1 histogram enable,
                                              2 alignment enable
0x002    ``MU``             RW    0x88888     step exponents: 3:0 offsets, 7:4 gains,
                                              11:8 skews, 15:12 taps, 19:16 DFE tap
0x003    ``ADAPT_MASK``     RW    0x1F        0 offsets, 1 gains, 2 skews, 3 taps,
                                              4 DFE tap
0x004    ``MARKER_LO``      RW    0           marker symbols 0-15 (bits 31:0)
0x005    ``MARKER_HI``      RW    0           marker symbols 16-24 (bits 17:0)
0x006    ``MASK_LO``        RW    0           marker mask, 1 compares the bit
0x007    ``MASK_HI``        RW    0           marker mask symbols 16-24 (bits 17:0)
0x008    ``MARKER_PERIOD``  RW    3200        marker period in symbols, 19:0
0x009    ``RECENTER``       WO    -           3:0 restart lane N's continuous buffers
0x00A    ``STATUS``         RO    -           3:0 lane locked, 4 aligned,
                                              11:8 ``status_reload`` of lane N (0
                                              while its buffers are held in reset),
                                              15:12 lane buffers running
0x010    ``SLIPS0``         RO    0           slips of lane 0, 16 bits, saturating
0x011    ``SLIPS1``         RO    0
0x012    ``SLIPS2``         RO    0
0x013    ``SLIPS3``         RO    0
=======  =================  ====  ==========  ======================================

Writing ``ID``, ``STATUS`` or a ``SLIPS`` register returns status 0 and
changes nothing, and reading ``RECENTER`` returns status 0 with data 0. Bits
that the table does not list read 0. Every register write takes effect the
same fixed number of cycles after its data word is accepted.

Marker bits are in symbol order, symbol k of the marker in bits 2k+1:2k of
the 50-bit value ``{MARKER_HI, MARKER_LO}``. The marker period must be at
least 3,200 symbols, so that the markers of one event reach all four lanes
within less than half a period.

Alignment
=========

Each lane has a symbol aligner and a deskew RAM. A marker is a 25-symbol
pattern that the far end inserts into every lane at the same time, every
``MARKER_PERIOD`` symbols. The lane's word boundary is wherever its CDR
locked, so a marker can start at any of the 25 positions of a word, and
because the period need not be a multiple of 25, each marker starts
``MARKER_PERIOD mod 25`` positions later than the one before.

Search. With alignment enabled, the aligner holds a two-word window (the
word before and the current one, 50 symbols) and compares the 25 symbols
starting at a candidate position c with the marker, under the mask. It
tries c on every word. Each time ``MARKER_PERIOD`` symbols have passed
without a match, c advances by ``(MARKER_PERIOD mod 25) + 1``, modulo 25, so
c gains one position on the markers each period. A search stretch lasts
``MARKER_PERIOD + 1`` symbols in whole words, so a stretch that does not wrap
a word checks one word short, and a marker is found within
``25 + (MARKER_PERIOD mod 25)`` periods.

Lock. A match locks the lane: the rotation becomes c, so the lane's output
words start at the marker's first symbol, and the aligner predicts where
each later marker starts. While the lane is not yet aligned, every marker
that it sees at the predicted place resets the rotation to that marker, so
a locked lane always has its latest marker at position 0. A marker missing
from its predicted place unlocks the lane.

A lane takes part in the search and in alignment only while its buffers
run, it neither waits for nor takes a reload (the gain trims at its end
included), and 48 core cycles have passed since, which is the time for the
words decided before to leave its pipeline and decision buffer. So
``dec_valid`` never carries decisions made with a lane's coefficients from
before a reload.

Deskew. Every core cycle each lane's rotated word and a flag for "marker at
position 0" are written into its ``tpram_64x64`` at one write address common
to all lanes. When all four lanes are locked, the first lane whose marker
arrives opens a window of 63 words, and the write address of each lane's
marker in that window is recorded. If all four arrive within it, the
rotations are frozen and each lane is read at the address that brings the
four markers out in the same cycle. From then on ``dec_valid`` is 1 and
``dec_data`` carries four aligned words each cycle. Later markers fall at
``MARKER_PERIOD mod 25`` positions further on, the same in all lanes, and
each is checked where predicted.

Alignment ends (``dec_valid`` 0, search again) on: a lane's marker not
where predicted, a slip of any lane, a RECENTER of any lane, a reset of any
lane or of the core, a
write to ``MARKER_*``, ``MASK_*`` or ``MARKER_PERIOD``, or alignment enable
set to 0. A missing marker, a slip or a lane's buffer stopping unlocks that
lane alone, and the others stay locked. ``dec_data`` is 0 while
``dec_valid`` is 0. Lane skew of up to 55 ns (58.4 words) is taken, with the
buffers' start spread, within the 64 words of each deskew RAM. Skew beyond 62
words is not supported, since markers one period apart could then fall in one
window.

Adaptation
==========

The LMS engine adapts offsets, gains, skews, the FFE taps except the main
tap ``c[1]``, and the DFE tap, with sign-sign updates. The data level ``L``
is set by configuration (coefficient 155) and never adapted, and the main
tap is held too, so the overall scale is fixed and the taps cannot shrink
with the level. Skew 0 (sub-converter 0) is held as the timing reference,
so a common change of all skews cannot trade against the CDR phase.

The engine takes every 33rd error record of each lane (33 shares no factor
with 50, so every sub-converter is visited). Each record gives these
accumulator updates, where ``s(v)`` is the sign (+1 for v >= 0, else -1),
``e`` the record's error and ``step = 2^(24 - mu)`` with the class's
``MU`` field:

===========  ========================  =====================================
Coefficient  Index                     Update
===========  ========================  =====================================
offset       ``n``                     ``+ step * s(e)``
gain         ``50 + n``                ``- step * s(e) * s(y0)``
skew         ``100 + n``, n not 0      ``+ step * s(e) * s(yp1 - ym1)``
tap c[0]     150                       ``- step * s(e) * s(yp1)``
tap c[j]     150 + j, j >= 2           ``- step * s(e) * s(y[q+1-j])``
DFE tap      154                       ``+ step * s(e) * s(a[q-1])``
===========  ========================  =====================================

Only classes with their ``ADAPT_MASK`` bit set and adaptation enabled are
updated. An accumulator saturates at 0x7FFFFFFF and 0x80000000, the limits
of its signed 8-bit value in bits 31:24. When bits 31:24 change, the new value is sent to the lane. If
the lane's coefficient buffer cannot take it, that update is not made.

The count of 33 runs on every record, also during configuration accesses
and reloads. A 33rd record is skipped while the lane's previous record still
has updates waiting, while the lane reloads (from the rise of
``status_reload``, or the start of a reload that configuration accesses left
owed, until the reload's last gain trim is sent), and during the RAM
initialization. A record's updates are made in the order offset, gain, skew,
``c[0]``, ``c[2]`` and up, DFE tap. ``ADAPT_MASK`` is applied when a record
is taken and ``MU`` when each update is made, and clearing adaptation enable
drops the updates not yet made. A restore sets bits 31:24 of each
accumulator to the saved value and bits 23:0 to 0.

After a core reset the top writes every word of its eight RAMs once, 256
cycles in all, with ``cfg_in_ready`` low: each accumulator to its reset
value (the lane's register reset value << 24) and every histogram bin and
saved-set word to 0. It then reloads every lane. After a lane reset it
reloads that lane.

Order where requests meet
=========================

============================================  =============================================
Case                                          Outcome
============================================  =============================================
LMS update and a coefficient write or         The configuration access takes the lane's
restore on the same accumulator               engine slot and the update waits; the update
                                              is then applied to the written value.
LMS update and save                           Save sees every update made before its read of
                                              that accumulator, and none after.
Histogram sample and read-and-clear of the    The read returns every sample taken before it;
same bin                                      a sample in flight at the clear counts from 0.
Marker search and a write to a marker         The search restarts with the new value two
register                                      words later, or about 22 words later after a
                                              write to ``MARKER_PERIOD``.
Coefficient reload and a coefficient write    The write completes as for a running lane and
to a lane that is reloading or held in reset  goes into the accumulator. The reload that
                                              follows the reset, or a running reload that
                                              has not yet sent that index, carries its
                                              value. Otherwise the value is sent after that
                                              reload ends, alone or in one more whole
                                              reload of the lane. It may then be sent again
                                              with the accumulator's value, alone, in one
                                              more whole reload of the lane, or both, so
                                              the last trim of each gain carries its
                                              accumulator.
Coefficient reload and a restore of a lane    The restore completes in its usual time, and
that is reloading or held in reset            the reload's words wait while it runs. The
                                              reload that follows the reset carries the
                                              restored values. A running reload carries
                                              them from its next word on, and the words
                                              that it had already sent follow in one more
                                              whole reload of the lane. As for a write,
                                              they may then be sent again with the
                                              accumulators' values, one word alone, in one
                                              more whole reload, or both.
Coefficient reload and a save of a lane that  The save completes in its usual time and
is reloading or held in reset                 copies the accumulators as they are, and the
                                              reload's words wait while it runs.
============================================  =============================================

Histograms
==========

Each lane's histogram counts every third error record of that lane while
histogram enable is set, in bin ``sat8(e) + 128``. These are the 3rd, 6th
and so on of the records seen with enable set, counted from the core reset,
and clearing enable keeps the position rather than restarting it. Counts stop at
0xFFFFFFFF. The third cycle of every three leaves the RAM free for
configuration reads.
