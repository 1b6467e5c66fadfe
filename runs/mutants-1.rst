mutants-1: bench checks for the survivors of signoff-top-6 and signoff-lane-9
=============================================================================

Four control mutants survived the final sign-off runs, three at the top and
one in the lane. The RTL is frozen, so each got either a bench check or, where
no port can show it, a statement in the interface and the analysis below. The
figures come from ``signoff run ... --only design,bench,mutants`` (top before)
and ``--only design,bench,coverage,mutants`` (both levels after), each with
``-j 4`` and its own ``--out`` folder (``tbm_top_before``, ``tbm_top_after``,
``tbm_lane_after``).

Top mutant 100: resend index on the wrong kind
----------------------------------------------

``rxdsp_lms.sv:556``, ``back_kind == KIND_WRITE`` inverted in the update of
``resend_index``. A coefficient write to a lane held in reset is sent again
after the reload, and with the mutant the index sent is that of the last
non-write operation. The lane_reset run's held reset case, which writes gain
12 while the lane is held and expects exactly 51 trims ending with trim 12,
caught it in lanes 1 and 2 only, and the sign-off draws the copy of another
lane. The case now runs on every lane. Against a hand copy of the mutant in
one lane at a time (outside the repository)::

    ERROR 22114491 ps: lane 0: last trim 49 value 0 after its reload, expected the written trim 12 value 4
    ERROR 32389270 ps: lane 3: last trim 49 value 0 after its reload, expected the written trim 12 value 4

Top mutant 109: stuck update valid of one of lane 0's skews
-----------------------------------------------------------

``rxdsp_lane_coef.sv:37``, ``update_valid`` stuck at 1 in the enable of one
skew register. The last update before a lane reset stays in the buffer's
output register, so after the reset the mutant writes that update back into
its skew before the reload does, if it was for that skew. The histogram run
checked this for lane 0's offset 49 only. It now checks offset 49 and skew
12 on every lane: the coefficient is set, the lane is reset, the accumulator
is set back to 0 while the lane is held, and a save of the lane holds the
reload back for about 600 cycles. For the skew, the lane takes a constant
word with samples 11 and 13 at -96 and +96, so a skew of 64 left on
sub-converter 12 moves its sample from 0 to -48 and its records from bin 160
to bin 112, which must stay empty. With the RTL as it is, every lane shows
394 or 395 records in bin 160 and 34 in bin 128 over 1,309 cycles (bounds 327
and 26). Against a hand copy with all of a lane's skews stuck, in lane 0 and
in lane 3::

    ERROR 16948401 ps: lane 0: 12 records in bin 112 after a reset, as with skew 12 still at 64 before its reload
    ERROR 25154862 ps: lane 3: 12 records in bin 112 after a reset, as with skew 12 still at 64 before its reload

The drawn mutant survives it. The mutated netlist shows that it enables only
the register whose index compare is ``7'h79``, skew 21, so it changes nothing
unless the last update before a reset was for skew 21. Catching it in any
lane and for any sub-converter needs a reset for each of the 50 skews, each
with a record window long enough to hold a few records of that
sub-converter. We tried a sweep of all four lanes together (skew k set to 32,
reset, accumulator set back to 0, AFE at clean levels so that every record
falls in bin 128). Without a save to hold the reload, the window before skew
k is reloaded holds about one record of sub-converter k, and a hand copy with
skew 21 stuck was not caught. It also took 39,000 core cycles (2.5 s more for
the run), and the records that the buffers still held at the reset put one
or two samples into the judged bins on lanes 0 and 2. With a save in every
step the sweep would take about 70,000 cycles, so it was not committed. The
mutant stays a survivor: the bench checks the skew path after a reset on one
sub-converter of every lane, not on all 50.

Top mutant 96: coefficient buffer's write side starts without the lane's hold
-----------------------------------------------------------------------------

``rxdsp_buffer_reset.sv:41``, ``~write_peer_hold`` stuck at 1 in lane 3's
coefficient buffer, so the core side runs once its own reset cause has ended,
without waiting to see the lane side's hold fall. After a lane reset the lane
drops its reset request and, exactly three lane cycles later, its hold. The
core sees the first through one synchronizer and waits three more cycles, and
sees the second through another. With equal clock periods both give the same
core edge. They differ by one edge only when a lane edge crosses a core edge
within those three cycles, and a correct design whose hold synchronizer
resolves a cycle early gives that same edge. The mutant therefore starts the
buffer, and the reload with its trims, in a cycle that the correct design can
also give. After a core reset the early start falls inside the 256-cycle RAM
initialization, before the top sends anything, and the lane side has already
cleared its pointers, so no word is lost or doubled.

No port can tell the two apart, so there is no check. The interface now says
that the cycle in which ``status_reload`` rises after a lane reset, and with
it the reload and its trims, is not specified, and that a testbench must not
expect a fixed cycle. The mutant stays a survivor for that reason.

Lane mutant 109: decision buffer's full flag in the write enable
----------------------------------------------------------------

``rxdsp_lane_stream.sv:82``, ``lane_full`` stuck at 0 in the write enable, so
the lane writes once more in the overflow cycle. While the core reads, the
lane sees its read pointer two or three cycles late, so that slot has already
been read, about 13 words behind the unread ones, and the core restarts the
buffers on the overflow before it comes round. Only a core clock that stops,
or runs below about a third of the lane rate, lets the lane see the true read
pointer and overwrite the oldest unread word, which the core then reads first.

``core_clk`` comes from the host transmit PLL locked to lane 0 and is the
main clock, and neither the plan nor its design review allows it to stop.
So there is no bench run with a stopped core clock. The interface now says
what a stop does: ``core_clk`` must run while ``core_rst_n`` is high, a
host that has to stop it (for example while its PLL relocks) holds the core
reset for 16 cycles before the stop and 16 after, which keeps the lane side
of every buffer in reset so that nothing is written, and without that reset
the words read in the first cycles after the clock runs again are not
specified. The mutant stays a survivor for that reason.

Results
-------

The top's figures come from ``tbm_top_before`` on ``ffdc5d6`` and
``tbm_top_after`` with the bench of ``ccf9533``. The lane was run after the
change only (``tbm_lane_after``), and its figures before are signoff-lane-9's,
with the same RTL. The after run of the top reports::

    PASS  mutants      2 of 2 items passed, 989 s
            note: survivor 96 (control): ... u_lane3.u_coef_fifo.u_reset.write_run_q
            note: survivor 109 (control): ... u_lane0.u_core.u_coef.skew

==========================  ==================  ==================
Figure                      before              after
==========================  ==================  ==================
top mutants, all            100% (30 of 30)     100% (30 of 30)
top mutants, control        85% (17 of 20)      90% (18 of 20)
top survivors               96, 100, 109        96, 109
lane survivor               109                 109
top line coverage           99.5% (record)      99.53% (1049 of 1054)
top branch coverage         99.6% (record)      99.55% (446 of 448)
bench, all 12 runs          about 15 s          about 17 s
lane mutants, all/control   100% / 95%          100% / 95%
lane line / branch cover    100% / 100%         100% / 100%
==========================  ==================  ==================

The top's coverage before is signoff-top-6's, from the same RTL, and the
figures after round to the same. In simulated time the histogram run grew
from 16 to 25 us and the lane_reset run from 29 to 34 us. The longest runs
are still model (2.5 s), reset_sweep (2.3 s) and workload (2.2 s).

Left open: top mutants 96 and 109 and lane mutant 109 survive, for the
reasons above. The gain path of every lane is judged at the trim port by the
lane_reset run (exactly 51 trims after each held reset, none from the other
lanes during a reset), but no hand mutant of it was tried.
