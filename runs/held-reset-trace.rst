held-reset-trace: why the held reset case gives 50 or 51 trims
===============================================================

The held reset case of the lane_reset run holds a lane in reset for about 60
core cycles, writes gain 12 (coefficient 62) to it while it is held, releases it
and counts the trims of the reload that follows. In signoff-top-7 lane 3 gave
50 trims from seed 2, where the case had expected 51, and the cause was only
reasoned from the RTL. This run reproduces the 50 on the RTL and traces the
lane's coefficient buffer and the engine's deferred send cycle by cycle.

Both counts come from the cycle in which the buffer's core side runs again
after the reset, which is the cycle in which ``status_reload`` rises and the
reload starts. The rxdsp interface leaves that cycle free (section
Coefficients). The written gain is never lost and never sent out of order, so the
interface and the bench's check (50 or 51 trims, the 51st being the written
gain, and the AFE's trims equal to the accumulators) stand as they are.

How it was run
--------------

The bench of ``c2cb17c`` was copied outside the repository and given two
additions: a line per held reset case with its trim count, and a probe module
bound into the bench. The probe prints, for the lane in the case, the core
side of the coefficient buffer and its reset handshake, ``status_reload`` and
the reload state, the deferred send state and the engine's send stage on
every core cycle, and on the lane side every word read from the buffer, the
reload wait and every trim. The RTL is that of the repository, with the
project's RAM model and behavioural models of the clock gate and the AO22
cell. It was built with Verilator 5.046 as the sign-off builds the bench, and
run from a random start as the sign-off's gate-level runs are::

    verilator --binary --timing -j 2 --top-module rxdsp_tb (design files) (bench copy) (probe)
    Vrxdsp_tb +verilator+rand+reset+2 +verilator+seed+N +test=lane_reset +period_ns=0.941

Seeds 1 to 60 were run, and also ``+verilator+rand+reset+0`` and ``+1``
(all zeros, all ones), which gives 248 held reset cases. Each run ended in
``BENCH PASS``. Seed 2 gives 50 on lane 3 at once, the lane that failed in
signoff-top-7::

    HELD lane 0: 51 trims, last trim 12 value 4, written 4
    HELD lane 1: 51 trims, last trim 12 value 4, written 4
    HELD lane 2: 51 trims, last trim 12 value 4, written 4
    HELD lane 3: 50 trims, last trim 49 value 0, written 4

Eleven cases gave 50 and the rest gave 51. Each lane clock in this run has
the core clock's period and a random start, so its rising edges keep a fixed
offset after the core clock's rising edges, and that offset alone decides the
count:

===========================================  =============  =====
Lane edges after core edges                  Cases          Trims
===========================================  =============  =====
3 to 49 ps                                   11             50
53 to 937 ps                                 237            51
===========================================  =============  =====

The eleven are seed 2 lane 3 (14 ps), seed 10 lane 3 (8 ps), seed 12 lane 1
(3 ps), seed 23 lane 2 (35 ps), seed 31 lane 1 (9 ps), seed 36 lane 3
(4 ps), seed 42 lane 2 (30 ps), seed 48 lane 3 (15 ps), seed 54 lane 2
(10 ps), seed 55 lane 0 (49 ps) and seed 59 lane 1 (38 ps). The bench
releases the reset 50 ps after a core edge. A lane edge that falls between
that core edge and the release misses it, so the lane's reset synchronizer
starts one core cycle later, and so does everything after it. That is 50 ps of the
941 ps period, or one case in 19, and 11 of 248 were seen.

The deciding cycles
-------------------

The write reaches the engine's send stage while the buffer is held, so
``coef_ready`` refuses it, the accumulator takes the value and the lane's
deferred send is set. From then on the engine offers the deferred send in
every slot of that lane, once every four core cycles, and each offer is
refused until the buffer runs. The bench releases the reset a fixed 19 core
cycles after the write's send stage, so the offers fall 28 and 32 cycles after
the write, and everything rests on whether the buffer runs 28 or 29 cycles
after it.

In the 51 case (seed 2, lane 2, lane edges 461 ps after core edges) the
buffer runs 9 cycles after the release, in the very cycle of an offer. A send
to a lane whose reload starts in that cycle is dropped, so the deferred send
stays pending, the reload takes every later slot of the lane, and the written
gain goes once more after the reload's 50 trims.

=======  ===================  ===============  ================  =====================  =======================
Cycle    Reset                Buffer           Reload            Deferred write         Lane and trims
=======  ===================  ===============  ================  =====================  =======================
32240    held                 held             none              62:4 refused, pending
32259    pin rises (+50 ps)   held             none              pending
32261    lane side released   held             none              pending
32264    request fall seen    held             none              offer refused
32267    hold fall seen       held             none              pending
32268                         runs, ready      rises, starts     offer dropped (start)
32269                         runs             index 0           pending, slots to
                                                                 the reload
32272                         offset 0 in      running           pending
32691                                          done read         pending                wait ends
32744                                                            pending                trim 12 = 4 (reload)
32888                         gain 99 in       ends              pending
32892                         62:4 in                            sent                   trim 49 = 0 (50th)
32896                                                                                   trim 12 = 4 (51st)
=======  ===================  ===============  ================  =====================  =======================

In the 50 case (seed 2, lane 3, lane edges 14 ps after core edges) the first
lane edge after the release comes 905 ps later instead of 411 ps, and the
buffer runs 10 cycles after the release. The offer one cycle before was
refused, and the next one, chosen in the cycle of the rise itself, reaches
the send stage three cycles later, ahead of the reload's first word. The
buffer takes it, and the lane reads it while it still waits for the reload,
so it drops it as it drops every gain update during the wait. The reload's
trim 12 then carries the written value, and nothing follows trim 49.

=======  ===================  ===============  ================  =====================  =======================
Cycle    Reset                Buffer           Reload            Deferred write         Lane and trims
=======  ===================  ===============  ================  =====================  =======================
35452    held                 held             none              62:4 refused, pending
35471    pin rises (+50 ps)   held             none              pending
35474    lane side released   held             none              pending
35477    request fall seen    held             none              pending
35480    hold fall seen       held             none              offer refused
35481                         runs, ready      rises, starts     offer chosen
35482                         runs             index 0           pending
35484                         62:4 in          index 0           sent
35487                                          index 0                                  62:4 read in wait,
                                                                                        no trim
35488                         offset 0 in      running
35907                                          done read                                wait ends
35960                                                                                   trim 12 = 4 (reload)
36104                         gain 99 in       ends
36108                                                                                   trim 49 = 0 (50th)
=======  ===================  ===============  ================  =====================  =======================

The probe's lines for the cycle of the rise and for the accepted send in the
50 case, cut to the fields above::

    CORE 35481 L3 run=1 | status_reload=1 req=1 reload_active=0 resend_pending=1 | select= here RESEND 62
    CORE 35484 L3 run=1 | status_reload=1 req=0 reload_active=1 resend_pending=1 | back= here RESEND 62 val=4 | ACCEPT=1 62:4
    LANE 35488 L3 core 35487 run=1 | update=1 62:4 waiting=1 | trim=0

Conclusion
----------

The count is set by the reload's start cycle against the lane's engine slot,
and that start cycle is the one that the interface leaves free. Here it moves
by one core cycle with the lane clock's phase at the release, in the same way
that a synchronizer resolving a cycle late moves it on silicon. In neither
case is a deferred write lost (the accumulator holds it and the reload sends
it) or sent out of order (a send ahead of the reload always precedes the
reload's first word, and one after it follows trim 49). No fault of the frozen
design was found, and the interface and the held reset check stay as they
are.

With this bench the write-to-release time is fixed, so an offer falls either
in the cycle of the rise (51) or one cycle before it and three after it (50),
and 51 is the usual count. A host with other timing would see 50 in three of
the four slot alignments. The check accepts both.

Not run: the netlists with the probe, and the four-state simulator with a
random two-state start. The 50 of signoff-top-7's netlists is taken to have
the same cause, since lane 3 is also the lane that gives 50 from seed 2 on the
RTL, with its edges 14 ps after the core's. Offers that land one or two cycles
after the rise do not occur with this bench, and their outcome (50) is
reasoned from the RTL only.
