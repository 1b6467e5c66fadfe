=============
Design review
=============

Before design work the specification and the implementation plan were read
by engineers who had no part in writing them. They worked concrete cases
through it (areas, pin counts, timing budgets, clocks, power and the design's
own hazards) and reported only faults that they could show. The first
reading found R1 to R12 and a second reading found C1 to C6. The design as
specified in ``interface.rst`` and ``plan.rst`` carries every fix below.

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
