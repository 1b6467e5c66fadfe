offset-probe-1: a stuck offset 49 enable in each lane
=====================================================

The histogram run's offset check writes offset 49 of a lane to 127, resets
the lane, writes the accumulator back to 0 while the lane is held, and then
looks for records of sub-converter 49 in bin 97, where an offset of 127 left
over from before the reset would put them. The README listed this check as
possibly blind. The write of 0 cannot be sent during the reset, so the engine
offers it again in each of the lane's slots, and in the first forms of the
skew sweep such an offer was taken as the buffer ran again and replaced the
stale update in lanes 0 and 1 (mutants-2). We planted the fault by hand in
each lane to find out. The offset check catches it in every lane, with the
bench unchanged.

What was planted
----------------

Four copies of the RTL of ``04d18ed`` (RTL and bench as at ``f385424``) were
kept outside the repository, one for each lane. In each, the enable of
``offset[49]`` in ``rxdsp_lane_coef.sv`` is changed only in the instance
whose path holds ``u_laneN.``, as mutants-2 chose its lane. A plusarg picks
the form:

- ``+offset49_stuck=1``: ``update_valid`` stuck at 1 in that enable, the
  form of top mutant 109 on a skew. The last update that the lane read stays
  in the buffer's output register, so after a reset the lane writes it again
  into offset 49 until the next update arrives.
- ``+offset49_stuck=0``: the enable stuck at 0, so offset 49 of that lane
  never takes an update.

Each copy, and a fifth one with no change as the control, was built with
Verilator 5.046 and the sign-off's options and models, and every run of
``designs/rxdsp.json`` was run from the copy's root with ``+verilator+seed+1``
and ``+period_ns=0.941`` last, as the sign-off runs the bench. Every mutant
log prints the instance that was changed, for example::

    MUTANT rxdsp_tb.dut.u_lane2.u_core.u_coef.unnamedblk1: offset 49 update enable stuck at 1

Results
-------

The stale update form fails only the histogram run, in every lane, and only
by the offset check of that lane. The never-updated form passes the
histogram run in every lane, since offset 49 at 0 is what the offset check
expects, and fails the datapath and model runs.

====  ==========  ==============  ===========================================================
Lane  Form        Failing runs    First error
====  ==========  ==============  ===========================================================
0     stuck at 1  histogram (1)   lane 0: 6 records in bin 97 after a reset, as with offset
                                  49 still at 127 before its reload
1     stuck at 1  histogram (1)   lane 1: 6 records in bin 97 after a reset, ...
2     stuck at 1  histogram (1)   lane 2: 5 records in bin 97 after a reset, ...
3     stuck at 1  histogram (1)   lane 3: 5 records in bin 97 after a reset, ...
0     stuck at 0  datapath (310)  lane 0 vector word 1: pe 31, model 40
                  model (1)
1     stuck at 0  datapath (304)  lane 1 vector word 1: pe 5, model 11
                  model (6)
2     stuck at 0  datapath (184)  lane 2 vector word 1: pe -10, model -11
                  model (3)
3     stuck at 0  datapath (274)  lane 3 vector word 1: pe -59, model -61
                  model (17)
====  ==========  ==============  ===========================================================

The figure in brackets is the run's error count.

Every other run passes for every lane and form. Because the lane clocks'
start phases follow ``+seed``, the histogram run was also given seeds 2 to 30
with the stale update form. All 116 runs failed, each with one error, from
the offset check of the planted lane, with 5 or 6 records in bin 97.

Control
-------

The unchanged copy passes all 12 runs (BENCH PASS, histogram run 5.1 s), and
the histogram run also passes with seeds 2 to 30.

Why the check sees it
---------------------

A sixth copy, with the stale update form in lane 0 and a few printed lines
in the engine and the coefficient registers, was run with seeds 1 and 3. In
all eight offset checks (four lanes, two seeds) the sequence is the same. Times are from the end of
the lane's reset (seed 1, lane 0)::

    -90 ns  write of 49 (127) sent, lane takes it
    -30 ns  write of 49 (0) not sent, left pending
     +4 ns  save reaches the send stage
     +6 ns  reload request (the buffer runs again)
   +587 ns  save ends
   +776 ns  reload word 49 (0) taken
  +1175 ns  pending write of 49 sent

The check starts a save right after the release. A configuration access
outranks both the reload and a pending send in the lane's slots, so once the
save is chosen the write of 0 gets no slot, and when the save ends the
reload outranks it. The save's first word reached the send stage 0 to 2 ns
before the buffer ran again, so no offer of the pending write met the
restart. The stale 127 stays for about 780 ns, until the reload's offset 49
word, which gives the 5 or 6 records in bin 97. The skew sweep starts no
save, and we take that to be why its first forms were blind in some lanes.

Not checked
-----------

- The catch rests on the save reaching the lane's slot before the buffer
  runs again, a margin of a few core cycles that the interface does not
  state. A slower configuration path or a faster buffer restart would reopen
  the window that the README describes.
- The offset check judges sub-converter 49 alone. A stale update fault on
  offsets 0 to 48 was not planted, so whether any run catches it is not
  known.
- Only the histogram run was given other seeds. The netlists were not run,
  and no sign-off mutant run was made.
- This is a report only. The bench stays as it was.
