release-1-1: both levels rebuilt and signed off with the lane's clock gates and the new top grid
================================================================================================

Release 1.1 gates the clocks of the lane registers that hold their value for
long stretches (power-1, ``doc/plan.rst``, Clock gating), derives both
outlines again from the smaller lane, and rebuilds the top's grid from its
drop (ir-1). The runs below were made in a fresh clone at commit ``26a7ba3``
(lane) and ``cbcfbd4`` (top, the same lane stage inputs), with an empty build
folder, at the default eight threads. The whole sign-off of each level ran
with ``--record``, which renewed ``runs/signoff.csv``::

    SIGNOFF PASS rxdsp_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make -k signoff-scripts`` ran in the same clone. Every check passed but
``scan-shift-tests``: its chain list with two lengths moved was the 1.0.1
lane's, so the run could not start on the new lane (7,354 flops listed
against 7,355). The case was renewed from the new chains (``flow/scan.mk``
says how), and ``make scan-shift-tests`` then failed both bad inputs on
exactly their chains, as it must. The release runs of both levels are in the
section below. ``make signoff`` as one command from a clean clone was not
run, for lack of time: its steps ran one by one as described here.

What changed
------------

==========================  ==============================================================
Change                      Reason
==========================  ==============================================================
47 clock gates in the lane  offsets and skews (ten words a gate), each FFE tap, the DFE tap,
                            the level, the thresholds, and each of the 32 stream buffer words;
                            2,756 flops that power-1 showed clocked every cycle for data that
                            changes in 3% of cycles or less
lane outline                the storage words' enable multiplexers went with their gates,
                            so the synthesis fell to 54.3% of the 1.0 core; 98.82 um square
                            at 58.0%, top 538.704 x 163.08 um at 52.0%, partition step
                            110.592 um, channels 11.772 um
top grid                    M8 and M9 2 um straps every 8 um for each net (1.6 um every
                            40 um before); M7 at 9.216 um with a VSS and VDD pair astride each
                            partition's middle, where the drop check loads its M6 pins
scan stitching              a chain no longer ends on a flop that launches a crossing: the
                            first lane layout ended chain 6 on a Gray pointer, and sign-off's
                            crossing check failed it (``write_gray_q[0] reaches scan_out[6],
                            which is no flip-flop``)
ECO stage                   a slew repair after setup repair: the first lane layout left
                            eight pins of a ``scan_en`` rebuffer chain at 0.340 ns against
                            0.32 in sign-off's extraction; the rebuilt lane passed without
                            the repair having to add a cell
==========================  ==============================================================

Before and after
----------------

The 1.0.1 figures are those of release-1-0-1 (signoff-lane-10 and
signoff-top-7 for the same layouts); the 1.1 figures are those of the runs
above. Power is at TT on the workload run, with each lane at its own run's
figure in the block.

=====================================  ==================  ==================
Figure                                 1.0.1               1.1
=====================================  ==================  ==================
lane power                             27.09 mW            22.67 mW (-16.3%)
lane sequential / combinational        13.86 / 9.36 mW     10.96 / 8.84 mW
lane clock network                     3.87 mW             2.87 mW
block power                            185.31 mW           167.69 mW (-9.5%)
top's own cells (seq., comb., clock)   5.65, 5.81, 2.84    5.67, 5.88, 2.81
top static drop, VDD / VSS             2.489% / 2.139%     0.819% / 0.934%
lane static drop, VDD / VSS            0.142% / 0.168%     0.142% / 0.166%
lane setup / hold, worst               +19.3 / +13.4 ps    +21.8 / +12.0 ps
top setup / hold, worst                +44.8 / +7.4 ps     +42.4 / +6.7 ps
flat setup (SS) / hold (FF)            +21.3 / +9.5 ps     +20.9 / +11.9 ps
sample window, flat, setup / hold      +44.8 / +193.7 ps   +184.8 / +129.3 ps
``pe`` and trims, flat, SS             +77.0 ps            +52.6 ps
``lane_clk`` insertion / skew, SS      285 / 42.3 ps       303.6 / 50.8 ps
``core_clk`` insertion / skew, SS      476 / 38.3 ps       546.2 / 38.7 ps
capture flops from the mean, SS        41.6 ps             37.2 ps (limit 47)
lane synthesis cells / area            37,449 / 5,653 um2  35,682 / 5,417 um2
lane die                               10,416 um2          9,765 um2
top die                                92,914 um2          87,852 um2
all levels' cells                      163,134             156,314
lane mutants, all / control            100% / 95%          96.7% / 90%
top mutants, all / control             100% / 95%          100% / 95%
lane / top coverage, lines             100% / 99.5%        100% / 99.5%
SLVT share, lane / top                 9.7% / 5.5%         4.1% / 4.3%
=====================================  ==================  ==================

The top's hold margin fell from 7.4 to 6.7 ps, in shift mode at FF, and the
lane's from 13.4 to 12.0 ps; both are the hold repair's margin plus what the
final extraction moved, and both pass. The ``pe`` margin fell by 24 ps,
because the smaller lane's tree arrives about 19 ps later (303.6 against
285 ps); it stays positive at every corner. The flat ``core_clk`` insertion
rose to 546 ps of its 600 ps, with the smaller top's tree.

Power by unit, lane (mW)::

    unit                   1.0.1     1.1
    u_core.u_front          6.85    6.64
    u_core.u_ffe            4.88    4.86
    u_core (own)            4.38    4.50
    u_stream.u_record       2.60    1.03
    u_core.u_phase          2.04    1.95
    u_stream.u_decision     2.03    0.95
    u_core.u_dfe            1.99    1.96
    u_core.u_coef           1.78    0.19
    u_coef_fifo             0.37    0.37

The three gated units fell by 4.24 mW of the 4.42 mW that the lane saved;
the estimate in the plan was 4.4 mW. At the top, ``u_align`` (31.95 mW),
``u_hist`` (21.68) and ``u_lms`` (21.63) are as before, SRAMs included; the
block's saving is the four lanes'.

The top's worst drop is now at the deskew SRAMs of ``u_align``
(``g_ram[0]`` and ``g_ram[1]``, 5.73 and 6.54 mV), no longer in a lane's
middle. Commands::

    B=/var/cache/rxdsp/rel11build
    S=$B/signoff/rxdsp_lane
    python3 scripts/power_split.py $S/power/instances.tsv --report $S/report.json \
      --netlist build/rxdsp_lane/6_final.v --sdc $S/power/mode.sdc --depth 2 --rows 0
    S=$B/signoff/rxdsp
    python3 scripts/power_split.py $S/power/instances.tsv --report $S/report.json \
      --netlist build/rxdsp/6_final.v --sdc $S/power/mode.sdc \
      --block rxdsp_lane=$B/signoff/rxdsp_lane/report.json \
      --macro-mw tpram_64x64=3.0 --macro-mw fakeram7_256x32=2.0 --rows 12

Mutants on the new RTL
----------------------

The lane's mutant draw covers the new RTL. Three survive and stay listed
for the next release, with the bench locked:

* 26 (all): a bit of ``u_core.u_coef.bound`` stuck at 1.
* 100 (control): ``level_write`` inverted in ``threshold_load``. The
  threshold gate then opens in nearly every cycle and the thresholds follow
  a level update one cycle late, which the bench's decisions do not show.
* 106 (control): ``write_enable`` stuck at 1 in a storage word's gate
  enable. The word under the write pointer is then rewritten while it is
  not yet valid, which costs power and changes no output. The lane's unit
  benches count every gate's edges and fail such a copy (design review G5),
  but the sign-off's mutant check runs the locked bench only.

The top's survivor is 96 as before.

Project checks
--------------

================================  ==================================================
Check                             Result
================================  ==================================================
SLVT share                        lane 4.1%, top 4.3% (at most 28%)
floorplan and channels            lane 58.0%, top 52.0%, channels 11.77 um
scan shift                        16 and 72 chains, 501 bits each
four-state reset, unit benches    pass (two variants; 10 lane bench runs)
Gray buses                        24 of 24, worst spread 69.1 ps, path 291.7 ps
insertion and skew                every tree inside its limits (table above)
flat timing, both modes           setup +20.9 ps SS, hold +11.9 ps FF
lane budgets, latency             pass at SS and FF; sample to ``pe`` 12 cycles
scan capture                      lane +0.715 ns / +13.1 ps, block flat +1.611 ns /
                                  +11.9 ps (setup SS / hold FF)
bad cases                         every case fails its check as it must
bumps, AFE views, hand-off test   pass
================================  ==================================================

Release runs
------------

``signoff run --release`` of each level ran in the same clone after the
whole runs, at commit ``db6bbf7`` (no stage input changed since ``26a7ba3``
and ``cbcfbd4``), on 14 cores, with ``runs/signoff.csv`` as the whole runs
had renewed it::

    SIGNOFF PASS rxdsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took 37 minutes (lane) and 45 (top). ``make handoff`` in the same clone
wrote 34 files to ``build/handoff/manifest.csv`` and read every timing view
back within its tolerance; the manifest names the checkout ``db6bbf7-dirty``,
because the renewed ``runs/signoff.csv`` was not yet committed there.

Not run
-------

No cycle-by-cycle comparison with the 1.0 RTL was made (design review G4).
CI was not timed on a quiet machine (ci-2). The locked bench now takes 57 s
(lane) and 62 s (top) for its runs against the 40 s that the sign-off allows
them, which it reports as a note: the gated clocks cost the simulator time.
