faults-1: hand probes as sign-off faults
========================================

The faults that earlier records planted by hand in copies kept outside the
repository are now ``[[fault]]`` entries of the sign-off configurations, so
that every sign-off run plants them again. These are the stuck offset 49
enable of offset-probe-1, the stuck skew enables of mutants-2 and the clock
gate faults of design review G5. Each entry is a patch in
``tests/cases/faults`` whose first line says that it is a deliberate test
bug. The histogram run's offset check was also rewritten, so that it no
longer rests on an order that the interface does not state.

Entries
-------

The four lanes are one module without an index, so a patch cannot pick a
lane by a parameter. The top's patches add a test of the instance path
(``%m`` holding ``u_laneN.``) to ``rxdsp_lane_coef_group``, which holds the
coefficient write enables since the lane's clock gating, and hold one
enable stuck there. ``tests/cases/faults/make_patches.py`` writes them. The
stuck-at-1 form makes the write take the buffer's output register whether
it is valid or not, so after a reset the lane writes its last update again,
as top mutant 109 does. Its gate opens with it.

=====  ===========================  =========================================  ==============================
Level  Entry                        Planted                                    Caught by
=====  ===========================  =========================================  ==============================
top    ``offset49_stuck1_laneN``    offset 49 enable stuck at 1 in lane N      ``bench:run/test=histogram``
       (N = 0 to 3)                 (stale update after a reset)               (offset reset check of lane N)
top    ``offset49_stuck0_laneN``    offset 49 enable stuck at 0 in lane N      ``bench:run/test=datapath``
       (N = 0 to 3)                 (never updated)
top    ``skew21_stuck1_lane0``      skew 21 enable stuck at 1 in lane 0        ``bench:run/test=histogram``
                                    (top mutant 109 as drawn)                  (skew reset sweep, step 21)
top    ``skews_stuck1_laneN``       all 50 skew enables stuck at 1 in lane N   ``bench:run/test=histogram``
       (N = 0 to 3)                                                            (skew reset sweep)
lane   ``coef_gate_open``           every coefficient group's gate held open   ``make lane-tests``
lane   ``threshold_gate_open``      threshold gate held open                   ``make lane-tests``
lane   ``gate_reset_inverted``      gate wrapper opens on reset low            ``make lane-tests``
lane   ``word_gate_no_pointer``     storage word gates open on every write     ``make lane-tests``
lane   ``word_gate_reset_high``     storage word gates' reset tied high        ``make lane-tests``
lane   ``word_gate_test_high``      storage word gates' test enable tied high  ``make lane-tests``
lane   ``threshold_load_no_reset``  ``threshold_load`` cleared by reset        ``make lane-tests``
lane   ``threshold_load_no_level``  ``threshold_load`` misses a level write    ``make lane-tests``
=====  ===========================  =========================================  ==============================

The offset and skew faults sit at the top, where the probes were run and
where there are four lanes to pick from. The gate faults sit at the lane,
whose unit testbenches catch them. Each lane entry names the line that
``make lane-tests`` prints for it, for example ``coefficient gate 0 (index
0) passed 1 edges, expected 0``. The two ``threshold_load`` faults are named
by ``clock gate mismatches``, since the script prints only the count for
them.

mutants-2 also planted skew 49 of lane 3, with seed 2. It was not made an
entry, because ``skews_stuck1_lane3`` holds that enable stuck too and the
sweep judges each skew in its own step.

The offset reset check
----------------------

offset-probe-1 found that the check caught a stuck offset 49 enable only
because the save that it started reached the lane's engine slot a few core
cycles before the coefficient buffer ran again. The pending write of 0 then
got no slot until the reload had passed offset 49. The interface leaves the
cycle in which the buffer runs again free, and says that a testbench must
not expect a fixed cycle there. A rule on this order would have to hold
across the two-flop synchronizers of the buffer's restart, and would bind
any later change to the configuration path or the restart for the sake of
one test. We therefore rewrote the check, as mutants-2 had done for the
skews, and left the interface and the RTL as they were.

The check now writes offset 49 of every lane to 127 and resets the four
lanes together. Nothing is written while they are held. Each word is set to
odd samples at 4 with sample 24 at 0, so the records of sub-converter 49
fall in bin 160 with offset 49 at 0 and in bin 97 with 127, and the rest in
bin 112. The reload sends the offsets first and at most one word every four
core cycles, so offset 49 cannot reach a lane within 196 core cycles of the
release. Sample 24 goes to 4 at 186 cycles, bins 97 and 160 are read 40
cycles later, and bin 97 must hold nothing and the two bins together at
least one record. The check starts no save and depends only on the reload's
stated pace. It then waits for the reload and writes offset 49 back to 0.

A bench built with ``offset49_stuck1_lane2`` applied was run with seeds 1
to 20 (histogram run only). Every run failed with exactly one error, from
lane 2's offset check, for example::

    ERROR 14723877 ps: lane 2: 3 records in bin 97 after a reset, as with offset 49 still at 127 before its reload

The three unchanged lanes passed in every seed, with 2 or 3 records of
sub-converter 49 in their windows. The clean bench gives 3 in each lane
with seed 1.

Results
-------

``signoff run signoff/rxdsp_lane.toml --only faults -j 4`` with ``--out
faults.rxdsp_lane``, and ``signoff run signoff/rxdsp.toml --only
design,bench,faults -j 4`` with ``--out faults.rxdsp``. The top's faults
check needs the clean bench result in the same run, or it builds the bench
once more for every entry. The machine had other work on it (load 5 to 13).

==========  ============  ===============  ===========================
Level       faults check  check time       whole command (wall)
==========  ============  ===============  ===========================
rxdsp_lane  8 of 8        25 s             27 s
rxdsp       13 of 13      2,787 s          52.2 min (bench 340 s first)
==========  ============  ===============  ===========================

The lane's faults check took 94 s at ``-j 1``, with a bench build beside it.
At the top the check gives each entry one core, so four entries run at a
time, and each builds the bench in its copy (about 10 minutes under the
load) before its twelve runs. Thirteen entries took four rounds, the last
with one entry alone.

Every planted run failed as expected and every other run passed. The first
error of each::

    offset49_stuck1_lane0  histogram (1 error)   lane 0: 3 records in bin 97 after a reset, as with offset 49 still at 127 before its reload
    offset49_stuck1_lane3  histogram (1 error)   lane 3: 3 records in bin 97 after a reset, ...
    offset49_stuck0_lane0  datapath, model       lane 0 vector word 1: pe 31, model 40
    offset49_stuck0_lane3  datapath, model       lane 3 vector word 1: pe -59, model -61
    skew21_stuck1_lane0    histogram (1 error)   lane 0: 4 records in bin 152 after a reset, as with skew 21 still at 32 before its reload
    skews_stuck1_lane2     histogram (50 errors) lane 2: 3 records in bin 152 after a reset, as with skew 0 still at 32 before its reload

Lanes 1 and 2 give the same lines as lanes 0 and 3 in both offset forms
(3 records in bin 97, and ``pe 5, model 11`` and ``pe -10, model -11``).
The stale update form fails only its own lane's offset check. Each all-skew
entry fails once in every step of the sweep, as in mutants-2.

The clean bench passed in the same run, 12 of 12 runs in 56 s together
(the histogram run 7.0 s). The lane's bench
with the new check, ``--only design,bench -j 3`` on
``signoff/rxdsp_lane.toml``, passed its 11 runs in 46 s. Both are over the
40 s that the sign-off notes, as the README lists.

Not run
-------

- No mutant, coverage or gate-level run was made with the new check.
- A stale update of offsets 0 to 48 is still not planted. Offset n can
  reach the lane 4n core cycles after the release, so the lower offsets
  leave no sure record of their sub-converter in one reset.
- The faults check of the top adds about 46 minutes to a whole sign-off
  run of the top at 4 cores, almost all of it the thirteen builds of the
  bench. With more cores the entries run more at a time.
- The order between a save and the buffer's restart stays unstated and
  unchecked. No check rests on it now.
