mutants-2: a skew reset sweep for top mutant 109
================================================

Top mutant 109 survived mutants-1. It is ``rxdsp_lane_coef.sv:37`` with
``update_valid`` stuck at 1 in the enable of one skew register, which the
mutated netlist shows to be skew 21 of lane 0. The last update that a lane
reads before a reset stays in the coefficient buffer's output register, so
after the reset the mutant writes it back into skew 21 before the reload
does, if it was for skew 21. The histogram run judged this for skew 12 alone,
so the drawn mutant passed. The RTL is unchanged. The bench now checks every
skew of every lane after a reset, in the histogram run, and the skew 12 checks
are gone. The bench of ``8edf662`` also puts one statement on each line in
the phase offset check and the test dispatch, which changes no run.

The figures come from ``signoff run signoff/rxdsp.toml --only
design,bench,coverage,mutants -j 4`` with ``--out signoff-mutants`` on
``8edf662``, and the bench times before from ``--only design,bench`` with
``--out signoff-bench-before`` on ``5f39c9a``.

The sweep
---------

Step k writes skew k of all four lanes to 32, so that it is the last update
each lane reads, and resets the four lanes together for 32 cycles. While they
are held, every lane is given a constant word with sample k mod 25 at 4, its
two neighbours at -24 and +24 and the rest at 0, and ``sample_odd`` set for
k of 25 or more. With skew k at 0, the records of sub-converter k fall in
histogram bin 112. With 32 they fall in bin 152 (the sample moves from 16 to
-8), and no other record falls in either bin. A reload sends at most one word
every four core cycles and starts with the 50 offsets, so skew k cannot reach
the lane within 200 + 4k core cycles of the release. The words go back to 0
at 190 + 4k cycles, and 40 cycles later bin 152 is read and cleared, which
must give 0, with bin 112. The two bins together must hold at least two
records of sub-converter k, since the window holds at least 150 words and the
histogram takes every third record. The step ends with the reload's 50 trims.

The window is set by the reload, not by the records, so no save is needed
to hold the reload back. Every lane got 3 to 5 records of each sub-converter
in its window. The interface did not state the reload's pace, on which the
window rests, so it now says that a reload sends at most one word every four
core cycles and takes at least 620 core cycles.

Two earlier versions of the sweep failed against the hand mutant. They set
the accumulator of skew k back to 0 while the lanes were held, as the skew 12
check had done, the second only after 16 cycles of reset. That write cannot
be sent, so the engine tries it again in each of the lane's slots, and the
attempt in flight when the buffer runs again is taken before the reload
starts. In lanes 0 and 1, whose slots fell there, the lane then read skew k
at 0 first, which replaced the stale update: lane 0 passed with every skew
stuck and lane 1 failed in 11 of 50 steps. The interface allows this (the
write "may be sent once more"). The sweep now writes nothing during the
reset and lets the reload restore skew k at 32, after the window.

A first form of the one-statement-per-line change ran the twelve tests from
one process. The simulator's build of the bench then took over 15 minutes
in place of 5, so each test keeps its own process.

Hand mutant
-----------

A copy of the repository, kept outside it, has the enable of some skews of
one lane stuck, chosen by plusargs. The histogram run with seed 1 gave::

    drawn mutant, lane 0 skew 21:   1 errors, BENCH FAIL
      ERROR 34613794 ps: lane 0: 4 records in bin 152 after a reset, as with skew 21 still at 32 before its reload
    all 50 skews of lane 0 stuck:   50 errors, BENCH FAIL
      ERROR 20069698 ps: lane 0: 3 records in bin 152 after a reset, as with skew 0 still at 32 before its reload
    all 50 skews of lane 1 stuck:   50 errors, BENCH FAIL
    all 50 skews of lane 2 stuck:   50 errors, BENCH FAIL
    all 50 skews of lane 3 stuck:   50 errors, BENCH FAIL
      ERROR 20137450 ps: lane 3: 3 records in bin 152 after a reset, as with skew 0 still at 32 before its reload
    lane 3 skew 49 (seed 2):        1 errors, BENCH FAIL
      ERROR 54085907 ps: lane 3: 5 records in bin 152 after a reset, as with skew 49 still at 32 before its reload

Each of the 50 errors of a lane is that of one step, so every skew of every
lane is caught, with 3 to 5 records in bin 152.

Results
-------

The top's mutant run reports::

    PASS  coverage     3 of 3 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 1667 s
            note: survivor 96 (control): rtl/common/rxdsp_buffer_reset.sv:41: '~write_peer_hold' stuck at 1, in the logic of u_lane3.u_coef_fifo.u_reset.write_run_q

and ``mutants.csv`` gives mutant 109 as caught by ``test=histogram``. The
figures before are those of mutants-1 (``tbm_top_after``), from the same RTL.
The bench times are each run's own time from its log, with four runs at a
time and other work on the machine in both runs, so single runs move by up to
half a second either way. Alone, the histogram run took 2.7 s before and
5.5 s after.

==========================  ==================  ==================
Figure                      before              after
==========================  ==================  ==================
top mutants, all            100% (30 of 30)     100% (30 of 30)
top mutants, control        90% (18 of 20)      95% (19 of 20)
top survivors               96, 109             96
top line coverage           99.53% (1049/1054)  99.53% (1049/1054)
top branch coverage         99.55% (446/448)    99.55% (446/448)
histogram run               25 us, 2.9 s        54 us, 5.9 s
bench, all 12 runs          33.9 s              38.1 s
==========================  ==================  ==================

=============  ===========  ===========
Run            before (s)   after (s)
=============  ===========  ===========
workload       4.26         3.71
config         0.66         0.70
lane_reset     3.34         3.77
core_reset     1.45         1.39
reset_sweep    5.16         5.13
wander         0.97         1.45
adapt          4.69         5.31
histogram      2.90         5.90
save_restore   0.75         0.58
marker         0.72         1.17
datapath       4.33         3.90
model          4.67         5.11
=============  ===========  ===========

The sweep costs about 3 s of the 40 s that the bench may take, of which
38.1 s are now used on a loaded machine. Each step waits for the whole
reload, 620 core cycles of the 730 that a step takes, because the next
write of skew k + 1 is only sent once the reload is over. A reset in the
middle of a reload would leave a reload word as the stale update, and a write
during the reload is held back until its end, so we found no cheaper step.

The lane's bench, ``signoff run signoff/rxdsp_lane.toml --only design,bench
-j 4`` with ``--out signoff-lane-bench``, passes all 11 of its runs through
the top's bench in 25.4 s (histogram run 4.0 s). It was not run before the
change. The unit benches of the decoder and engine and of the aligners, whose
loops were split one statement per line, print the same lines before and
after (291 and 18,245 checks passed).

Left open: top mutant 96 and lane mutant 109 stay survivors for the reasons
in mutants-1. The offset check of the histogram run still writes offset 49
back to 0 while the lane is held, so the same early send can replace its
stale update in some lanes. No hand mutant of the offset enable was tried.
The bench was not run on the netlists, where the longer histogram run costs
more.
