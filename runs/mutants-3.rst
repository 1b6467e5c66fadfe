mutants-3: bench checks for the survivors of release 1.1
=========================================================

Release 1.1's mutant checks (release-1-1) left three lane survivors and one
at the top. Two of them are now caught by the datapath run, which checks lane
0's slicer thresholds on their bounds and the cycle in which a new level
reaches them. The other two change nothing that the interface lets a port
show, so they stay survivors, each with a lane unit-bench check that fails a
hand copy of the same fault. The RTL and the mutant draw are unchanged.

The figures after come from ``signoff run signoff/rxdsp_lane.toml --only
mutants --out build/signoff/mut.lane -j 6`` and the same for
``signoff/rxdsp.toml`` (``mut.top``), one after the other, on the bench of
``a6a2cd5``. The figures before are release-1-1's, from the same RTL.

Lane mutant 26: a bound bit stuck at 1
--------------------------------------

``rxdsp_lane_coef.sv:177``, bit 2 of ``bound[2][2]`` stuck at 1. That is
the upper threshold after a previous symbol of 2, ``h + 2L``, kept as the
least sample above it, and the mutant raises it by 4 wherever bit 2 is 0.
With lane 0's datapath set (``h`` 70, ``L`` 80) the bound is 231, whose
bit 2 is already 1, and no run put a sample next to a threshold on purpose.

``tests/top/make_thresholds.py`` writes six settings of ``h`` and ``L`` and
the words for each. Offsets 0 to 24 are set in three bands with every
residue mod 4, the skews to 0 and the taps to 0 and 64, so that ``z = 4 s -
off`` and every value from -255 to 252 is reachable at some sample. Sample 0
of every word sits at -255, below every threshold, so that the chain of
decisions restarts there. Each setting then puts one sample on each of the
twelve thresholds and one a step above it, each after a sample whose
decision is that threshold's previous symbol. A setting has five words, of
which the last four are judged on ``pe`` against the lane model (the first
depends on the word before it). The generator runs the model with each of
the 240 stuck bits of the twelve bounds and keeps a setting for the faults
it shows that the settings before it do not::

    setting 0: h 32, L 24, 4 of 5 words checked, 108 more stuck bound bits seen
    setting 1: h -7, L 9, 4 of 5 words checked, 80 more stuck bound bits seen
    ...
    stuck bound bits seen: 240 of 240; bound[2][2] bit 2 stuck at 1 seen

The drawn mutant fails the datapath run::

    ERROR 54594313 ps: lane 0 threshold setting 0 word 3: pe 11, model 2
    ERROR 54708174 ps: lane 0 threshold setting 2 word 4: pe 64, model 71
    ERROR 54761811 ps: lane 0 threshold setting 3 word 1: pe 23, model 17

Lane mutant 100: the thresholds follow a level update a cycle late
------------------------------------------------------------------

``rxdsp_lane_coef.sv:160``, ``level_write`` inverted in ``threshold_load``.
The threshold gate then opens in every cycle except the one after a level
update, so the thresholds take the new ``L`` one lane cycle late, and one
word is sliced with the old ones. To see it, the bench must know in which
lane cycle the level was read, and the only port that shows when the lane
reads an update is the trim port.

The check uses a reload, which sends ``h``, ``L``, index 255 and then the 50
gains, one word every four core cycles while nothing else is sent to the
lane. The lane gets one constant word at its pins (from the same file), its
accumulators hold ``h`` -30 and ``L`` 90, and it is reset, so that ``L``
goes from the reset value 32 to 90 in the middle of the reload. ``pe`` is
recorded at every lane edge, placed by the first trim, and compared with the
model for the 24 edges before that trim and the 8 after it. The window
covers the rise of ``pe`` two edges after index 255 is read and the word
sliced in the cycle after ``L`` is applied, which shows at ``pe`` five edges
after index 255 is read. The trims of gains 0, 1 and 2 must come exactly four
lane cycles apart, or the run fails with "the late level check cannot
judge". The mutant fails it::

    ERROR 55533165 ps: reload: pe -77 at edge 0 from the first trim, model -67
    ERROR 55533165 ps: reload: pe -67 at edge 1 from the first trim, model -79

It did so on seeds 1 to 6, which place the lane clock differently against
the core clock, and the original passed on all six.

The check takes ``L`` to be read four lane cycles before index 255, as the
trims show for the words after it. The interface says only that a reload
sends at most one word every four core cycles, so an engine that left a slot
out between ``L`` and index 255 would fail this check on the original. It
would fail, not pass.

Lane mutant 106: a storage word's gate open without a write
-----------------------------------------------------------

``rxdsp_lane_stream_buffer.sv:56``, ``write_enable`` stuck at 1 in the gate
enable of word 3 of the error-record buffer. The word then also takes the
current record in cycles where the lane side does not write and its write
pointer is at 3. Word 3 is then the next one to be written, so it holds an
unread record only while the buffer is full. The lane sees it full only at an
overflow, and the core, which reads every cycle, has by then read two or
three words more than the lane sees, including word 3, and restarts both
buffers before it reaches it again. Only a core clock that stops or runs
far slower than the lane clock lets the core read the rewritten word, which
is the case of lane mutant 109 in mutants-1. The interface says that
``core_clk`` runs whenever ``core_rst_n`` is high and that a host stops it
only behind a core reset, so no port sequence within it shows the mutant.

The lane unit bench catches the fault. Its storage word gate check (design
review G5) fails a hand copy with word 3 of the record buffer opened
without the write enable::

    9590.58 ns FAIL record word 3 gate passed 1 edges, expected 0
    512989 passed, 6 failed

The equivalence checker did not decide it. ``scripts/prove_mutants.sh``
compares the lane's stream buffers with both clocks tied to one, so that
the core reads at the lane's rate, against the same with the mutant patched
in (``tests/cases/mutants/lane_106.patch``). It ended without an answer
(exit 2) after 566 s: it found no relation between the registers, since the
mutant's word 3 holds other values than the original's in cycles where
nothing reads it.

Top mutant 96: the coefficient buffer's core side starts without the lane's hold
--------------------------------------------------------------------------------

``rxdsp_buffer_reset.sv:41``, ``~write_peer_hold`` stuck at 1 in lane 3's
coefficient buffer. mutants-1 gives the argument for a lane reset. The core
side then starts in the same core cycle as the original, or one cycle
earlier only where a lane edge falls close to a core edge, which a hold
synchronizer of the original that resolves early also gives. The interface
therefore does not fix the cycle in which ``status_reload`` rises after a
lane reset.

At the lane's own ports the mutant does show after a reset of the core side.
The checker compared the coefficient buffer with tied clocks against the
mutant and found a difference (exit 1, in a few seconds). After both resets
end together, the mutant's ``coef_ready`` and ``status_reload`` rise on the
seventh edge after the release, while the original's are still low because
its core side has not yet seen the lane side's hold fall. At the top this happens
only after a core reset, whose 256-cycle RAM initialization sends nothing
to a lane and ends with a reload of every lane, so the earlier start is not
seen there. With lane resets alone and the core reset held low, the checker
ended without an answer (exit 2) after 272 s. A proof at the top, which
would hold the initialization, was not tried: the top is far larger than the
units above, on which the checker already ran out of budget.

The lane unit bench now checks that each side of the coefficient buffer
starts only after it has seen the other side's hold low in one of the three
cycles before, as its two-flop synchronizer gives. The original passes it on
seeds 1 to 6 and from random start states 1 and 2. A hand copy with the
mutant in the coefficient buffer's reset handshake fails on seeds 1 to 3::

    25.88 ns FAIL coefficient buffer's core side started while its lane side held
    513068 passed, 9 failed

The nine failures are the start after power-up and the starts after the
eight resets of the mid-traffic sweep that include a core reset. The four
lane resets alone in that sweep pass, as the argument expects.

Results
-------

The mutant checks report::

    lane  PASS  mutants      2 of 2 items passed, 758 s
            note: survivor 106 (control): rtl/lane/rxdsp_lane_stream_buffer.sv:56: ... u_stream.u_record.g_word[3].clock_enable
    top   PASS  mutants      2 of 2 items passed, 1067 s
            note: survivor 96 (control): rtl/common/rxdsp_buffer_reset.sv:41: ... u_lane3.u_coef_fifo.u_reset.write_run_q

==============================  =====================  ===================
Figure                          before (release-1-1)   after
==============================  =====================  ===================
lane mutants, all               96.7% (29 of 30)       100% (30 of 30)
lane mutants, control           90% (18 of 20)         95% (19 of 20)
lane survivors                  26, 100, 106           106
top mutants, all                100% (30 of 30)        100% (30 of 30)
top mutants, control            95% (19 of 20)         95% (19 of 20)
top survivors                   96                     96
datapath run, simulated         54 us                  56 us
==============================  =====================  ===================

The new checks add 1,682 core cycles to the datapath run, from 57,332 to
59,014 with seed 1 (53.95 to 55.53 us), most of them the 66 coefficient
writes and the reload. No run was added. ``--only design,bench,coverage``
at both levels (``build/signoff/dbc.lane`` and ``dbc.top``, side by side at
``-j 3`` each) passes::

    lane  PASS  bench        16 of 16 items passed, 703 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
          PASS  coverage     3 of 3 items passed, 713 s
    top   PASS  bench        20 of 20 items passed, 720 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
          PASS  coverage     3 of 3 items passed, 736 s

Coverage is unchanged: lane 100% of lines and branches, top 99.52% of lines
(1,038 of 1,043) and 99.54% of branches (430 of 432). The datapath run took
5.9 s (lane) and 6.4 s (top) against 8.3 s and 9.2 s in release-1-1, and the
twelve runs 43 s and 49 s against 57 s and 62 s. Those wall times follow the
load that other work put on the machine more than the bench, so they show
only that the 3% more simulated time in one run is not seen. Both levels
are still over the 40 s that the sign-off allows the runs together.

``make lane-tests`` passes all ten unit runs with the new start check, and
``make case-lane-tests`` still fails its bad input. The datapath run fails
on vectors written with ``make_thresholds.py --corrupt 1``, which flips one
bit of the pe expected for setting 0, word 1 (in the four-state simulator)::

    ERROR 54591644 ps: lane 0 threshold setting 0 word 1: pe 26, model 27

Not run: a whole sign-off run and the gate-level runs of the bench. The
threshold check judges lane 0 only, where the lane's mutant check puts
its mutants, and the reload check judges one level step at one reload. No
proof of mutant 106 or 96 was found, so both stay survivors.
