=============
Design review
=============

Before design work the specification and the implementation plan were read
by engineers who had no part in writing them. They worked concrete cases
through it (areas, pin counts, timing budgets, clocks, power and the design's
own hazards) and reported only faults that they could show. The first
reading found R1 to R12 and a second reading found C1 to C6. A reading of
the lane's clock gating for release 1.1 found G1 to G19, and a reading of the
clock trees of release 1.2 found T1 to T11, to which the layouts of 1.2
added T12 and the release build T13. The design as specified in
``interface.rst`` and ``plan.rst`` carries every fix below, except where a
row says that the flow must still change.

A run named ``test=NAME`` is a run of the testbench ``tb/rxdsp_tb.sv`` with
that plusarg.

First reading
=============

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8 entries and pointers seen 2 to 3 cycles late, the reader starts
       at a seen fill of 4 while the true fill is 6 or 7. A lane that leads by
       2 words overwrites an unread word, and the write side sees a full
       buffer and reports a slip at the start.
     - serious
     - Decision and error record buffers of 16 entries with 5-bit pointers.
       Reading starts at a seen fill of 6 (true fill 8 or 9), the slip
       thresholds allow for the lag, and the tolerance of at least 4 words is stated.
     - ``test=wander`` (4 words without a slip, 9 words with one)
   * - R2
     - The LMS engine took a lane's records every fourth word and the
       histograms every second word, so every record had the same word
       parity and 25 of the 50 sub-converters were never adapted or counted.
     - serious
     - The record position steps by one each word, and the top takes every
       33rd record for adaptation and every third for the histograms, both
       prime to 50.
     - ``test=adapt`` (all 50 sub-converters of every lane impaired)
   * - R3
     - 55 ns of skew is 1,460.9 symbols, so a marker can start at any symbol
       of a word. A match at a fixed position never fires for that lane, and
       word offsets alone leave up to 24 symbols of skew.
     - serious
     - A symbol aligner per lane ahead of the deskew RAM, with a two-word
       window, a masked comparator and a 25-to-1 selector.
     - ``test=workload`` (skews that are not whole words, checked bit for bit
       at ``dec_data``)
   * - R4
     - After a lane reset alone the lane's parity flop restarts while the ADC
       keeps running. Half the time the record of sample 3 is taken as
       sub-converter 3 while it came from 28, and the gain trim drives
       sub-converter 3 to its limit.
     - serious
     - New input ``laneN_sample_odd`` with each word, timed like the samples.
     - ``test=lane_reset`` (restarts in both ADC phases and checks every
       trim)
   * - R5
     - A core reset alone takes the coefficient buffer's write pointer from 5
       to 0, a change of three Gray bits. The lane can see 6, read ten stale
       entries and load old coefficients into a lane that was never reset.
       The read side of the continuous buffers fails the same way.
     - serious
     - A reset of either side of a buffer is synchronized into the other side
       and resets it too, and each side starts only once it sees the other
       out of reset. The minimum reset length counts these synchronizers.
     - ``test=lane_reset``, ``test=core_reset`` and ``test=reset_sweep``
       (each reset alone in mid-traffic, at minimum length, in each cycle of
       a transfer, all together, and an access in the first cycle after)
   * - R6
     - The 256x32 RAMs have no reset, so the LMS engine's first read is
       unknown, and so are its write enable, the buffer pointers and
       ``laneN_trim_valid``. During a lane reset the core side sees a free
       entry and the update that it hands over is lost. A lane's cleared
       coefficients are never sent again.
     - serious
     - After a core reset the top writes every word of its eight 256x32 RAMs
       with ``cfg_in_ready`` low. The coefficient buffer shows full while
       either side is in reset. After any reset that clears a lane the top
       reloads it, with ``pe`` at 0 and trims dropped until the reload ends.
     - every run in the four-state simulator, which fails on an unknown
       control output once reset has acted (and fails an RTL copy whose
       ``cfg_out_valid`` has lost its reset, run cases-1),
       ``test=lane_reset`` (coefficients return, ``pe`` stays 0 meanwhile)
       and ``test=histogram`` (after a reset of all four lanes, no skew of
       any sub-converter takes the buffer's stale update before its reload,
       run mutants-2)
   * - R7
     - A clock gate that is closed during reset blocks the synchronous reset
       of its flops. A write-back valid flag keeps its power-up 1 and writes
       a random word to an unknown address, which makes the whole RAM model
       unknown.
     - serious
     - The clock gate wrapper opens during reset, and the minimum reset
       length counts one gated edge.
     - every run in the four-state simulator, each of which leaves reset
       with adaptation disabled
   * - R8
     - The planned split of 2.0% at the top and 1.0% in a partition did not
       fit. Static drop on ASAP7 meshes is 2.7% with point sources and 1.3%
       with pad-sized sources at 1.6 W/mm2 and 50 um bumps, while a
       partition's own drop is about 0.2%.
     - serious
     - 0.5% in a partition and 2.5% at the top, bumps assumed every 40 um as
       pad-sized sources, and the power estimate replaced by the first power
       run.
     - IR check of sign-off at both levels
   * - R9
     - A histogram sample every second cycle fills the single port, a clear
       between a sample's read and its write-back is undone, and a 32-bit
       count wraps after 8.1 s in one bin.
     - minor
     - One sample every third cycle, leaving a slot for configuration. A
       clear is forwarded into an increment in flight, and counts stop at
       all ones.
     - ``test=histogram`` (read-and-clear against samples of the same bin).
       Saturation is out of reach in simulation (2^32 samples) and is not
       covered yet.
   * - R10
     - A tree of 25 13-bit terms, an 18-bit final add and saturation come to
       about 950 ps at SS with derate, against about 888 ps.
     - minor
     - The sum takes two stages, and the latency becomes 12 of 14 cycles.
     - placed timing at SS, latency figure of ``test=config``
   * - R11
     - The accumulators and a saved set of one value per word need 310
       words, more than the 256 of the RAM.
     - minor
     - The saved set is packed four 8-bit values to a word, 195 words in all.
     - ``test=save_restore``
   * - R12
     - ``laneN_rst_n`` enters on the top's north edge, but the partition's
       reset pin was on its crowded south edge.
     - minor
     - ``lane_rst_n`` moves to the partition's north edge.
     - floorplan check in CI (pin sides)

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 20

   * - Case
     - Failing case
     - Severity
     - Outcome and fix
     - Covered by
   * - C1
     - The sample buses were timed from the register clock, but the AFE
       launches them from the clock at the pin. With a rising-edge capture
       and a tree of 0 to 380 ps, the register samples while the next word
       is still changing, so words are torn.
     - serious
     - Fixed. The samples are captured on the falling edge, which lies in
       the AFE's window for any insertion from -90 ps to 470 ps (window in
       ``interface.rst``, "Sample capture").
     - sign-off's timing of the lane ports from the clock at the pin at
       both levels, with the 47 ps duty-cycle allowance, and
       ``make flat-timing`` (sample window and ``pe`` margin at SS and FF,
       run ``checks-7``)
   * - C2
     - Adapting the data level together with the gains and taps lets the
       whole signal shrink towards zero.
     - serious
     - Fixed. The data level is set by configuration and never adapted, and
       the main tap is held.
     - ``test=adapt`` (main tap and level unchanged after adaptation)
   * - C3
     - The equalizer adapts away the phase error that the CDR needs.
     - serious
     - Fixed. ``pe`` is formed from the skew-corrected samples ahead of the
       FFE, and skew 0 is held as the timing reference.
     - ``test=adapt`` (skew 0 held, and once adapted, with adaptation still
       running, a common sampling phase of +1/8 and then -1/8 UI must move
       the mean of ``pe`` by at least half of the expected -31)
   * - C4
     - A core reset alone leaves the lane and AFE coefficients different from
       the reset accumulators, and can stop a reload for good.
     - serious
     - Fixed. After any core reset every lane waits and is reloaded, and each
       reload ends with all 50 gain trims.
     - ``test=core_reset`` and ``test=reset_sweep`` (all 50 trims of every
       lane after each core reset)
   * - C5
     - Alignment fails at every marker unless the marker period is a
       multiple of 25 symbols.
     - serious
     - Fixed. The period is a register in symbols, the search steps by
       (period mod 25) + 1 each period, and later markers are predicted
       period mod 25 positions further on.
     - ``test=workload`` (period 3,211, 11 mod 25), ``test=marker`` (period
       3,226, 1 mod 25)
   * - C6
     - The elastic buffers are centred once, before the CDR locks, and never
       again, so the wander of acquisition is lost from the tolerance.
     - serious
     - Fixed. A slip restarts both continuous buffers at half depth, and the
       ``RECENTER`` register restarts them on request after CDR lock.
     - ``test=wander`` (a slip past the tolerance, then ``RECENTER`` and
       4 more words without a second slip)

Clock gating of the lane
========================

The plan's clock gating of the lane for release 1.1 had a reading of its own
before the RTL changed. The lane datapath testbench
(``tests/lane/rxdsp_lane_core_tb.sv``) and the lane buffer testbench
(``tests/lane/rxdsp_lane_buffers_tb.sv``) run with ``make lane-tests``, in
four states and from random start states. Where a row says "after layout",
the check named must pass on the rebuilt lane before the finding is closed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 20

   * - Case
     - Failing case
     - Severity
     - Outcome and fix
     - Covered by
   * - G1
     - The plan tested the rebuilt tree only against 350 ps of insertion.
       A builder that balanced the gated branches by moving the whole
       ungated tree 60 ps later would pass that and leave ``pe`` and the
       trims at -17 to +3 ps of their +43.2 ps setup margin.
     - serious
     - Closed in release 1.2. The plan requires the ungated tree to keep its
       arrival at the port registers and lists the acceptance after the
       tree: sample and ``pe`` and trim slack at SS and FF, the port
       registers' offset from the mean, 350 ps and 80 ps. In 1.1 the rule was
       not kept (insertion-1): the gated tree has one level more, and the
       port registers saw the clock 38.4 ps later at SS than in 1.0.1. In
       1.2 the ``pe`` and trim registers take a branch of their own (T2),
       and their clock arrives at 241.4 ps flat at SS against 243.7 ps in
       1.0.1 (insertion-2).
     - after layout: ``make flat-timing``, ``make check-clocks``,
       ``make lane-budgets`` and sign-off's clocks check, at SS and FF
       Result (release-1-1): flat ``pe`` and trims +52.6 ps at SS, sample
       window +184.8 ps setup and +129.3 ps hold, every budget and
       sign-off's clocks check pass at SS and FF. Flat ``pe`` lost
       24.4 ps of its 1.0.1 margin (+77.0 ps) to the later clock. Result
       (release-1-2): flat ``pe`` and trims +77.8 ps at SS, sample window
       +113.4 ps setup and +137.2 ps hold at SS, every check passing.
   * - G2
     - Balancing across a gate depends on the tree builder, not on its skew
       target. Unbalanced, a gated flop comes 100 to 150 ps late, over the
       80 ps skew limit.
     - minor
     - The router's tree builder balances branches behind gates against the
       rest of the tree in every run. The insertion and skew check reads
       every register through the timer and fails on one without a clock
       arrival. No bad input with a clock cell that the check cannot trace
       has been added.
     - after layout: ``make check-clocks`` on the rebuilt lane
       Result (release-1-1): ``lane_clk`` 303.6 ps insertion and 50.8 ps
       skew at SS, flat at the top too.
   * - G3
     - One gate for 832 coefficient flops across the datapath needs a second
       full-width tree under it, so the coefficient and threshold paths lose
       15 to 20 ps of common-path credit at SS.
     - minor
     - Fixed. One gate per ten offsets or skews, per FFE tap, and for the DFE
       tap and the level each (14), every one opened only by an update of
       its own indices, plus the threshold gate.
     - after layout: setup at SS of the paths from ``offset``, ``skew``,
       ``tap``, ``bound`` and ``unreachable`` into the datapath
       Result (release-1-1): lane setup +21.8 ps at SS, flat +20.9 ps.
   * - G4
     - A register written outside its gate's enable goes stale: a write one
       cycle after ``update_valid``, ``unreachable`` computed from ``bound``,
       or ``threshold_load`` decoding literal indices while the writes use
       the package's.
     - minor
     - Fixed. Every word keeps its own write enable behind its gate, and
       ``threshold_load`` takes the write enables of ``dfe_tap`` and
       ``level`` themselves, registered, and is set by a reset.
     - lane datapath testbench: ``threshold_load`` each cycle, decisions
       against the model with single and back-to-back updates of 154 and
       155 and an update in the first cycle after each reset (a copy that
       gates the thresholds on the unregistered writes fails on 2,141
       outputs besides the gate check). No cycle-by-cycle comparison with
       the 1.0 RTL was run.
   * - G5
     - A gate stuck open, an enable tied high or a reset of the wrong
       polarity changes no output, so every test and the mutant check pass
       it and the power is lost unseen.
     - minor
     - Fixed. Both unit testbenches count each gate's edges against its
       enable in every cycle. Hand copies with a coefficient gate or the
       threshold gate held open, an inverted gate reset, a word gate
       without its pointer, a word gate reset or test enable held high, or
       ``threshold_load`` without its reset or its level write each fail.
     - ``make lane-tests`` and its bad input in ``tests/cases/lane_tests``
       (``make case-lane-tests``). Sign-off's mutants on the new RTL are
       still to be run.
       Result (release-1-1): sign-off's mutants on the new lane RTL catch
       96.7% and 90%; survivors 26 (a ``bound`` bit stuck at 1), 100
       (``level_write`` inverted in ``threshold_load``) and 106
       (``write_enable`` stuck at 1 in a word gate's enable) stay listed.
       Result (faults-1): the eight hand copies are fault entries of the
       lane's sign-off, and ``make lane-tests`` fails each. Result
       (mutants-3): the datapath run now catches 26 and 100, and 106 stays
       a survivor that only the unit bench's word gate check catches, since
       no port within the interface shows it.
   * - G6
     - The plan bounded the mean arrival from one side and at SS only. Port
       registers ahead of the mean lose margin to a late gated set, delay
       buffers after a gate lengthen the coefficient paths, and the ICG's
       delay scales differently at FF.
     - minor
     - Fixed in the plan: the mean may move about 5 ps either way at each
       corner, and delay buffers go after the gate.
     - after layout: sign-off's clocks check at SS and FF with the offsets
       of ``sample_fall``, ``odd_fall``, ``pe`` and the trims from the mean,
       before and after
       Result (release-1-1): ``sample_fall`` 37.2 ps from the mean at SS
       (41.6 ps in 1.0.1), 19.3 ps at TT and 10.8 ps at FF, against 47
       ps.
   * - G7
     - Enable timing at SS: about 740 ps less the lead for a storage word's
       enable of about 500 ps.
     - none
     - Holds. The coefficient enables are an eight-bit compare of a
       registered index. A one-hot word select is the fallback below
       100 ps.
     - after layout: sign-off's gating slack at SS and hold at FF
       Result (release-1-1): sign-off's slack, gating checks included,
       passes in both modes at SS, TT and FF.
   * - G8
     - Resets and the wrapper opening during reset hold as traced, but the
       tests left out the minimum length with the gates shut, both resets
       together, a random start and a lane reset in each cycle of an
       update's path.
     - minor
     - Fixed. The storage gates take no reset, and the coefficient and
       threshold gates take the lane's synchronized reset itself. Tests
       added for each case.
     - lane buffer testbench (each reset alone and both at 16 cycles, and a
       lane reset from six cycles before an update is offered to six
       after), lane datapath testbench (a lane reset in an update's cycle
       and the cycle after), both from random starts, and
       ``test=lane_reset``, ``test=core_reset``, ``test=reset_sweep``
   * - G9
     - A clear other than the wrapper's reset could be lost behind a shut
       gate.
     - none
     - Holds. ``coef_rst``, ``lane_clear`` and ``core_clear`` act only on
       registers of the free clock.
     - ``test=core_reset``, the lane buffer testbench's resets, slips and
       ``recenter``
   * - G10
     - A one-cycle strobe behind a gate would stick high.
     - none
     - Holds. ``trim_valid`` and ``threshold_load`` keep the free clock.
     - lane datapath testbench (``trim_valid`` and ``threshold_load`` every
       cycle)
   * - G11
     - The storage words read across the crossing now sit behind clock
       gates, which the crossing check may not take for a buffer.
     - minor
     - The words keep their ``storage_q`` names, which the crossing
       constraints and sign-off's crossing scheme match.
     - after layout: sign-off's crossings check and ``make equiv-lane`` on
       the gated netlist
       Result (release-1-1): crossings 8 of 8, equivalence and the RTL
       check pass.
   * - G12
     - The 4.4 mW rests on a 2% update rate, on leaf buffers that go away
       with the flops, and leaves out the D pins of stopped flops.
     - minor
     - Each coefficient gate opens only for its own indices, so gain
       updates open none. The figures stay estimates.
     - after layout: sign-off's power of the routed lane on the workload,
       split by group, then block power against 172 mW
       Result (release-1-1): lane 22.67 mW against 27.09 mW, block in the
       release record.
   * - G13
     - The plan said the timer passes no clock through a gate whose test
       enable is 1, which the kit's ICG contradicts.
     - minor
     - Fixed in the plan: the ICG has an unconditional clock arc, so the
       gated flops are timed and hold-repaired in shift mode like any other.
     - after layout: the clock at a gated flop in shift mode, sign-off's
       slack in shift mode at SS and FF, and ``make scan-shift``
       Result (release-1-1): shift slack passes at every corner, and
       ``make scan-shift`` flushes all 16 and 72 chains.
   * - G14
     - Capture mode and the chains with gated flops.
     - none
     - Holds. ``scan_en`` falls before the low phase ahead of the capture
       edge.
     - after layout: ``make capture-timing`` and ``make scan-shift``
       Result (release-1-1): capture lane +0.715 ns setup (SS), +13.1 ps
       hold (FF); block flat +1.611 ns and +11.9 ps.
   * - G15
     - The storage gates land beside the Gray launch and capture flops and
       can push them apart.
     - none
     - Holds, as the pointers keep the free clock.
     - after layout: ``make check-gray``, and ``test=wander``
       Result (release-1-1): all 24 buses pass, worst spread 69.1 ps and
       path 291.7 ps at SS; ``test=wander`` passes.
   * - G16
     - Removing the word multiplexers takes the starting utilization out of
       its band, and the plan left the outline open.
     - serious
     - The outline follows the floorplan's rule: kept at 102.06 um while the
       starting utilization is within two points of 58%, derived again from
       the new synthesis otherwise, with everything at the top that follows.
     - the floorplan check in continuous integration after the new
       synthesis
       Result (release-1-1): the synthesis gave 54.3%, so the lane is
       98.82 um square at 58.0% and the top follows (``doc/plan.rst``).
   * - G17
     - A gate on the coefficient buffer's storage puts port registers of the
       core tree on a gated branch for about 0.2 mW.
     - minor
     - Dropped. The storage keeps the free clock.
     - none needed
   * - G18
     - A five-word store for the delay line meets the same D-pin power on
       1,250 flops and enters the stage 4 to 10 path.
     - none
     - Not in this release.
     - none needed
   * - G19
     - A gated clock from a non-blocking assignment shifts the gated flops by
       a cycle in simulation, and an unknown ``scan_en`` gives an unknown
       clock.
     - minor
     - Fixed. Gated clocks come only from the wrapper's ICG cell, and every
       bench drives ``scan_en`` to 0.
     - ``make lane-tests``, ``make xcheck``, the testbench's runs on the
       RTL, and after layout: sign-off's gate-level runs
       Result (release-1-1): sign-off's gate-level runs pass at the lane.

Clock trees of release 1.2
==========================

The clock plan of release 1.2 (``plan.rst``, Tree structure and Clock tree)
and the flow change that builds it had a reading of their own before the
release build. Figures for "the first 1.2 lane" come from the lane as first
built with the change (its tree step's log, its views, and a timing session
on its routed netlist at SS and FF). Five layouts of the top followed, as
run ``insertion-2`` records them. Layout-1, the first 1.2 top, reached its
clock tree step, whose log gives figures to T1 and T11. Layout-2 had the
lockup latches and no shift balance at the top. Layout-3 balanced the top
for shift mode at SS alone, and its figures here come from its build logs.
Layout-4 stopped the balance before the top passed the partitions at SS or
at FF, and layout-5 is the flow as released, with the partitions' mux fed
from the top's. Layout-2 and layout-4 were checked flat and through
sign-off's slack, electrical and clocks checks at the top. The other figures
of the top come from release 1.1.2 and from the layout trial of run
``insertion-1``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 20

   * - Case
     - Failing case
     - Severity
     - Outcome and fix
     - Covered by
   * - T1
     - Flat shift hold at the top's chain outputs ``scan_out[64]`` to
       ``scan_out[71]``. One hold pad serves both corners, and in 1.1.2
       the 120 ps pad left ``scan_out[68]`` at 565.3 ps of the functional
       700 ps bound at SS (+134.7 ps). A pad derived from the trial's flat
       gap (about 253 ps) would cost about 310 ps of that bound at SS, so
       no pad meets both bounds. Layout-1 confirmed it. It read a gap of
       355.4 ps, held the eight outputs 370 ps, and hold repair gave up
       with ``scan_out[69]`` at -316.6 ps while its moves took the top's
       worst setup from +32.5 to +0.1 ps.
     - serious
     - Fixed by the lockup latches and the shift balance. Each of the top's
       eight chains ends in a lockup latch (``DLLx1`` on the last flop's
       clock), so the outputs change in the low phase, and the pad is
       dropped. The latches alone were not enough. Layout-2 had them and
       no shift balance, and failed flat shift hold by 104.8 ps at SS on
       functional paths into the partitions and the 700 ps bound from
       ``scan_in[62]`` by 52.0 ps (T12). The top's own registers are now
       balanced for shift mode against the partitions (T12). Layout-4 read
       +31.7 ps of flat shift hold at SS and +10.5 ps at FF.
     - ``insertion-2`` (layout-1 to layout-4), and ``release-1-2``:
       ``make flat-timing`` shift hold at SS and FF against the +5 ps
       target, the functional bound on ``scan_out`` at SS, and
       ``make scan-shift`` through all 72 chains
   * - T2
     - The port-register rule at the lane, with ``pe`` and the trims on
       their own branch. On the first 1.2 lane the 23 registers arrive 48.9 to
       55.2 ps ahead of the ``lane_clk`` mean at SS (mean 247.9 ps, midway
       between early and late from the partition pin, as sign-off counts
       it). The rule allows 47.05 ps. The step hung each twin on the net
       above the leaf's parent, which in this tree is itself a leaf net,
       so the registers skipped more than the one level that the plan
       counted.
     - serious
     - Fixed by choosing the branch by arrival. For each of the four leaf
       groups the nearby nets of the same ungated tree and the twin's
       cells are tried in place, and the flow keeps the one that brings
       the group nearest to 25 ps ahead of the mean at SS and FF, never
       more than 40 ps ahead at the flow's estimate. A whole tree level
       gave 46 to 60 ps ahead, the parent's level 0 to 10 ps. In layout-3,
       whose lane layout-4 and layout-5 keep, the four groups sit 22.5,
       23.6, 25.8 and 25.9 ps ahead, and layout-4 read +75.7 ps of flat
       ``pe`` and trim slack at SS.
     - ``release-1-2``: sign-off's clocks check of the lane (port skew at
       SS and FF) and ``make flat-timing`` (``pe`` target at SS)
   * - T3
     - Power goals. ``scan_en`` is 0 throughout the workload, so the 546
       scan enable buffers of the lane (``BUFx6f`` in RVT, about 0.41 nW
       of leakage each at TT) cost 0.2 uW. The four ``pe`` and trim twins
       (``BUFx12`` in LVT, about 3.1 uW each at 1.0625 GHz from 2.3 fJ of
       internal energy and 0.6 fJ of input pin a cycle) cost 0.013 mW. The
       four balance buffers, now on ``scan_clk``, no longer switch in the
       functional mode and save as much. That lane's tree is the larger
       cost. The tree builder put skew on purpose into it (its log) and
       built 471 buffers with 411 leaves and 12,697 um of wire, where 1.1.2
       had 284, 257 and 12,291 um. The extra 187 buffers at 3.1 uW come to
       0.58 mW if none is behind a gate, plus about 0.04 mW of wire. The
       lane's room under its 22.9 mW goal is 0.47 mW.
     - minor
     - No fix for the new buffers. The release record gives lane power by
       group (clock tree and the rest) against 1.1.2. If the lane misses
       22.9 mW, the lane tree is built again with its 1.1 leaf size and
       without skew on purpose. The lane missed it in release-1-3
       (22.976 mW); its ungated leaves now take 48 pins, and the skew on
       purpose stays.
     - ``release-1-2``: sign-off's power at both levels on the workload,
       against the goals (lane 22.9 mW, block 170 mW); ``repairs-2`` and
       ``release-1-4``: the lane with leaves of 48 pins
   * - T4
     - Scan enable trees below the limit. The plan said the trees were
       built to 0.272 ns at SS, but the step only groups by count (at most 24,
       ``BUFx6f``) and never reads a slew. The lane's 7,402 loads gave
       512, 32 and 2 buffers, the top's 3,263 loads 256 and 16. The tree
       buffers are held from later repair, so repair cannot size a weak
       one up.
     - minor
     - The plan now says what is checked. The flow's stage reports list
       every pin over the slew limit, and they are empty at both levels in
       layout-3. Sign-off's electrical check passed 13 of 13 on the tops of
       layout-2 and layout-5, worst slew at SS 0.137 ns and 0.206 ns on a
       tree buffer's input. Nothing in the flow fails a tree net between
       0.272 ns and sign-off's 0.32 ns. The lane's tree is judged by
       sign-off's electrical check in ``release-1-2``.
     - ``insertion-2``, and ``release-1-2``: sign-off's electrical check
       (slew in both modes at SS) at both levels
   * - T5
     - Shift hold between the partitions' trees and the top's own registers,
       flat. The partitions keep their shift arrival (root feed, then
       465.3 ps at SS from their ``scan_clk`` pin on the first 1.2 lane), while the top's
       own registers come about 142 ps earlier. Paths from the top into a
       partition's core registers (323 endpoints) need that much more hold
       delay. Paths the other way gain it.
     - serious
     - The reading found that this holds, because the top's shift hold
       repair sees these paths through the view's ``scan_clk`` arcs. It
       did not hold. Layout-2 read -104.8 ps of flat shift hold at SS on
       these paths while the top's own sign-off read +42.2 ps of shift
       hold at SS. The fix is T12.
     - ``insertion-2``, and ``release-1-2``: ``make flat-timing`` shift
       hold and functional setup at SS and FF, ``make capture-timing``
   * - T6
     - The crossings bounded with ``-ignore_clock_latency`` while the core
       tree moves about 120 ps earlier against the lane tree.
     - none
     - Holds. The bounds leave out both trees, and the two clocks are
       asynchronous with wandering phase, so a fixed shift is one more phase
       that the design already takes. A storage word and its pointer launch
       on the same tree and are captured on the other, so the read two
       cycles after the pointer is unchanged. In shift and capture the
       balance chain still counts. Sign-off's crossing check is structural.
     - ``release-1-2``: sign-off's crossings check, ``make capture-timing``
       and ``test=wander``
   * - T7
     - The 24 Gray buses, whose core side moves earlier against the lane
       side.
     - none
     - Holds. Spread is taken among the bits of one bus, which launch from
       one tree and are captured on the other, so a whole tree moving
       shifts every bit alike. Without the chain the shared clock path is
       shorter, which takes as much off the raw spread as off the common
       path credit. 1.1 read 69.1 ps of spread and 291.7 ps of path at
       most. The trial did not run the check.
     - ``release-1-2``: ``make check-gray``
   * - T8
     - Capture timing under the tester rule.
     - none
     - Holds on the trial. Setup +1.637 ns at SS and +1.800 ns at FF, hold
       +25.5 ps and +9.5 ps. The chain stays in capture, since
       ``scan_mode`` is 1 there, and ``scan_en`` is a constant in that
       check, so its deeper tree does not enter. The +5 ps hold target in
       this mode is T10.
     - ``release-1-2``: ``make capture-timing`` before and after
   * - T9
     - The lane view's clock arcs at the top. The top's tree builder
       balances against the partition pin plus the view's
       ``max_clock_tree_path`` on ``core_clk``.
     - none
     - Holds. On the first 1.2 lane that arc reads 156.3 ps at SS at the smallest input
       slew (267.1 ps in 1.1.2), so the top's own registers are held
       111 ps less. The arc is the latest core sink, not the mean, but the
       lane's core tree spreads only 6.7 ps. It rises to 207.9 ps at the
       largest slew, so the trunk's slew at the pin moves the top's aim. In
       shift mode the partitions' ``core_clk`` pins carry ``scan_clk`` through
       the top's tree, and the view's functional arcs time them there as
       well. That capture is earlier than the real one through the
       ``scan_clk`` pin, which only adds a looser hold check. The top's
       ``clock_max_skew`` goes from 40 to 60 ps, above the 47 ps
       port-register rule. 1.1.2's top read 7.8 ps there, so the record
       gives that figure again.
     - ``release-1-2``: ``make check-clocks`` (flat insertion and each
       lane's core tree against their targets), sign-off's clocks check of
       the top, and ``insertion-2`` for the trunk's depth and ``u_hist``
   * - T10
     - Targets that no check holds. Setup +10 ps and hold +5 ps are
       targets in every mode. Sign-off times only the functional and shift
       modes, and so does ``make flat-timing``, while ``make
       capture-timing`` fails only below zero (the trial's capture hold was
       +9.5 ps at FF). The issue's targets also keep the outlines, pin
       order and bump rule of 1.1, which the plan's table leaves out and
       no check compares with 1.1. The remaining rows are held: the clock
       targets by ``make check-clocks``, ``pe`` and flat setup and hold by
       ``make flat-timing``, and power, drop, setup and hold at each level
       by sign-off's goals.
     - minor
     - ``make capture-timing`` gets the same target columns and a pending
       row with a bad case, or the plan says that the margin targets cover
       the functional and shift modes. The table gets a row for the
       outlines, pin order and bump rule, held by the floorplan check and
       ``make check-bumps``, and the release record shows that the floorplan
       settings and ``pins/`` did not change since 1.1.2.
     - ``release-1-2`` (capture-timing, check-bumps, floorplan check)
   * - T11
     - Found in passing on layout-1. The top's tree came out with 239.1 to
       412.3 ps of latency (173.2 ps of skew, on purpose against the
       partition pins), and after the clock tree step the SRAM write data
       of ``u_lms`` (``back_data`` into ``g_ram[1]`` and ``g_ram[3]``)
       missed functional hold by up to 94.1 ps. Hold repair, which also
       had the 370 ps pad of T1 to build, reported that the rows were too
       packed where its cells were wanted.
     - serious
     - Met in layout-3 at the flow's estimate, with no change to how the
       SRAM clock pins are hung. Its clock tree step still found the write
       data short before hold repair (``u_lms.g_ram[1]`` ``wd_in[1]`` at
       -55.6 ps). The hold repair then started from 775 endpoints at
       -107.3 ps and ended with none, worst +5.9 ps, after 2,913 hold
       buffers and 42 resized cells. The step's summary reads setup +4.3 ps
       and hold +5.9 ps. Layout-2's sign-off met hold on every path, the
       worst at +9.3 ps at FF from ``cfg_in_data[1]``. Layout-4 read
       +10.5 ps of flat functional hold at FF.
     - ``insertion-2``, and ``release-1-2``: sign-off's hold at FF on the
       top
   * - T12
     - The flat shift gap on functional paths and chain inputs. Layout-2
       had the lockup latches and no shift balance. Flat shift hold read
       -104.8 ps at SS (441 endpoints) and -59.3 ps at FF on functional
       paths from the top's registers into the partitions, the worst from
       ``u_cfg_regs.recenter[1]`` to
       ``u_lane1/u_stream.restart_count_q[2]``. The kit's scan flops keep
       an unconditional hold check on D beside those conditioned on
       ``!SE``, so the timer checks these paths in shift mode. Flat
       functional setup read -52.0 ps at SS on the 700 ps bound from
       ``scan_in[62]`` into ``u_lane3``, because the top's hold repair had
       padded the chain inputs against the top's own mean, 355 ps before
       the flat one. The top's own sign-off passed on the same layout.
     - serious
     - Fixed. The partitions' ``scan_clk`` pins are fed from a second mux
       (``u_clock_mux.u_mux_partitions``) whose functional input is the
       top's mux output, so the ``core_clk`` port keeps a single load and
       the equivalence check sees the same function in both modes. BUFx12
       buffers on the ``scan_clk`` input of the top's own mux bring the
       top's own mean towards the partitions' mean, which each partition's
       view step writes, and stop before it passes at SS or at FF. The
       functional clock does not pass them. Layout-3 balanced at SS alone,
       ended 1.3 ps past at SS (17 buffers, 987.0 against 985.7 ps) and
       read -22.7 ps of flat shift hold at FF on the chain inputs. In
       layout-5, 14 buffers took the top's own mean from 610.0 / 327.7 ps
       to 924.3 / 517.2 ps (SS / FF) against the partitions' 988.2 /
       527.3 ps. Layout-4, with the same 14 buffers, met every flat check.
     - ``insertion-2``, and ``release-1-2``: ``make flat-timing`` shift
       hold and functional setup at SS and FF, ``make capture-timing``, and
       sign-off at both levels
   * - T13
     - Flat shift hold at FF on the top's chain inputs in the release build.
       Release-1-2 read +4.6 ps against the +5 ps target on ``scan_in``
       into ``u_align.dec_data[172]``, where layout-4 had read +10.5 ps. The
       top repairs hold to 5 ps on the flow's wires, and sign-off's
       extraction with the block's mean reads a few ps less, as the lane's
       12 ps margin already allows for.
     - minor
     - Fixed: the top repairs hold to 12 ps, as the lane does.
     - ``release-1-3`` (flat hold at FF +13.0 ps in both modes)
