bench-time-1: the bench on the clock-gated RTL
==============================================

The sign-off's bench check adds up the simulator's own wall time of each run
(the ``walltime`` of its log) and notes a sum over 40 s, since gate-level
simulation and the mutant check repeat every run. The runs start four at a
time with ``-j 4``, so the sum also rises with the load on the machine. On
the RTL of release-1-1, with its 47 clock gates in each lane, the sum was
47.3 s for the lane (57 s in the release run itself) and 62.0 s for the top,
against 25.4 s and 38.1 s before the gates (mutants-2). The figures below
come from ``signoff run signoff/NAME.toml --only design,bench -j 4`` on
``7304e6c`` (before) and ``--only design,bench,coverage -j 4`` on
``0d58ee8`` (after), each in its own output folder, with a load average of
7 to 16 on a 15-core machine shared with other runs.

Where the time goes
-------------------

We profiled the top's bench, built with the sign-off's own command line in
a separate folder, with ``perf`` at 2 kHz and with probes that count the
calls of the model's evaluation functions. The workload run made 660,288
evaluations in 44,640 core cycles, 14.8 per cycle, and each evaluation
looked at its trigger list 3.6 times on average. A copy of the bench from
before the gates (``4b663fe``) made exactly as many evaluations, but its
trigger list had 54 entries, where the gated RTL has 242: 186 of them are the
gated clocks. Each evaluation therefore costs much more, and that is what the
gates added. The workload run alone took 2.90 s before the gates and 4.56 s
after. A copy in which the kit cell's latch was replaced by a plain AND
took 4.38 s, so the latch model itself costs only about 4%. The largest
shares of the profile were::

    18.0%  trigger evaluation (242 triggers, every pass of every evaluation)
    12.1%  gated clocks and latches of all four lanes, at every clock edge
    12.6%  lane flops
     6.1%  other lane logic in the same region as the gated clocks
     8.4%  dispatch of the triggered functions
     8.5%  scheduler of timed processes
    14.4%  testbench: decision checker, AFE port copies, sample muxes, monitors
     9.9%  testbench timed processes: AFE models, lane sources, clocks

Every distinct event time in a cycle costs a whole evaluation, so the count
of event times decides most of the bench's time. The bench had 15 of them in
each core cycle: two core clock edges, two edges of each of four lane clocks
at their own phases, four AFE launches 0 to 380 ps after each lane's edge,
and ``cfg_out_ready`` 50 ps after each core edge.

The fix
-------

The RTL is unchanged. The bench now meets 6 event times in a core cycle
while no lane wanders and 10 in the workload run:

* The AFE model launches its sample bus at the rising edge when
  ``launch_delay_max_ps`` is 0, which the bench now sets. The lane captures
  the bus on its falling edge, so any launch from 0 to 380 ps gives the same
  RTL result. A launch delay above 0 still works as before, through a named
  event.
* ``cfg_out_ready`` is driven with a nonblocking assignment at the core edge
  in place of 50 ps after it.
* Lanes 2 and 3 start half a period after lanes 0 and 1 and keep the longer
  half of the odd 941 ps period high, so each of their edges falls on an edge
  of their partner. Every lane keeps a phase of its own to the core clock,
  and the four phases stay distinct. Wander moves each lane on its own, as
  before, so the workload and wander runs leave the pairs.
* Words of symbols are formed with one division for the marker position in
  place of one per symbol, and the AFE model forms the received waveform once
  per symbol in place of three times.

The random draws of the bench now fall differently, since the AFE no longer
draws a delay, so the runs see other alignment times and other adaptation
paths. Every run passes, and the workload run gives the same figures (200
decision bits per cycle, 40,000 cycles, 55.0 ns of skew, no slip) over the
same window. No run was shortened and no check was removed. In the profile
after the fix (histogram run), 6.6 evaluations are made per core cycle in
place of 14.8. The RTL's own share (trigger evaluation, gated clocks and
latches, lane flops, dispatch) is now about 70% of the time, and the
testbench with the scheduler of its timed processes about 26%.

Results
-------

Run side by side, four at a time as the sign-off starts them, the twelve
top runs took 64.5 s before and 39.7 s after, at a load average of 12 to 15.
The sign-off's figures follow. Each level was run twice after the fix: with
coverage while the load average was 11 to 17, and for the bench alone while
it was 5 to 12. The runs before were made at a load average of 0.4 to 7, so
the comparison does not favour the fix.

=============  =============  =============  =============  =============
Run            lane before    lane after     top before     top after
=============  =============  =============  =============  =============
workload       5.98           3.80           5.37           4.23
config         1.17           0.55           1.24           0.41
lane_reset     4.85           2.78           5.46           2.45
core_reset     2.00           0.78           1.68           1.07
reset_sweep    8.05           4.05           8.07           4.37
wander         2.11           1.58           2.08           2.08
adapt          6.07           3.67           8.37           3.54
histogram      7.65           5.54           9.07           4.75
save_restore   1.54           0.61           1.28           0.62
marker         1.27           0.81           1.82           0.63
datapath       6.59           4.04           8.55           3.53
model          (top only)                    9.36           3.79
**sum**        **47.3**       **28.2**       **62.0**       **31.4**
=============  =============  =============  =============  =============

Times are in seconds, as the sign-off reports them; the columns after are
the bench-only runs. The wander and lane_reset runs now simulate 20 and
38 us in place of 14 and 34 us, because with the new phases alignment is
found at other times.

=======  ==========  ======================  ====================  ===============================
Level    before (s)  after, with coverage    after, bench alone    coverage after (lines, branches)
=======  ==========  ======================  ====================  ===============================
lane     47.3        35.1 (load 12 to 17)    28.2 (load 5 to 6)    100% (301/301), 100% (79/79)
top      62.0        45.8 (load 11 to 15)    31.4 (load 6 to 12)   99.52% (1038/1043), 99.54% (430/432)
=======  ==========  ======================  ====================  ===============================

The coverage figures are the same as in release-1-1. ``make lane-tests`` (ten
unit runs) and ``make xcheck`` (both variants) pass; neither reads the files
that changed.

What is still open
------------------

Both levels came under the 34 s that we aimed for on a moderately loaded
machine, but on a busy one the top took 45.8 s and the lane 35.1 s, so the
margin depends on the load that CI meets. What remains is mostly the RTL's
own cost in the simulator: the 186 gated clocks in the trigger list and the
latches of all four lanes evaluated at every clock edge. The testbench's remaining share is
spread over many small items (the AFE's array ports copied in each
evaluation, 23 waits on a lane clock chosen by a variable, each a trigger of
its own, and the scheduler of timed processes), worth perhaps 5% together.
A larger cut needs fewer gated clock domains in the RTL, which would mean a
new layout of both levels, or shorter sweeps in the reset, histogram and
datapath runs, whose lengths their checks set now.

The gate-level runs and the mutant check were not run with the new bench
here. They ran later on the merged bench, in CI (ci-3) and in the whole
sign-off runs of release-1-1-1, which caught the same mutants as mutants-3
and passed every gate-level run; the bench's sums there were 36.3 s (lane)
and 34.8 s (top). The AFE model's delayed
launch (``launch_delay_max_ps`` above 0) now goes through a named event, which
the bench no longer uses. A copy of the bench with 380 ps there, kept outside
the repository, passed all twelve top runs with the same workload figures.
The times were taken on a shared machine under load, and no run was made on a
quiet one.
