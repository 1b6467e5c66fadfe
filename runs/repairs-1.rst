repairs-1: four faults of release 1.2 mended, and the layouts they need
=======================================================================

Four faults of the laid-out design (issue 28): configuration accesses to a
lane in reset or reload that waited for the lane, saves that dropped words,
records from before a lane reset's first word, and the lane flow's ``pe``
budget. Each of the first three got a test in the top bench first, run on
the RTL of ``a24915f``, then its mend. The release that lays them out is
release-1-3.

Tests before the mends
----------------------

The sign-off design check allows at most twelve bench runs, and the bench
already had twelve (a trial with three more entries failed
``bench/runs: 15 runs (at most 12)``). A run now names one or more tests
(``+test=A,B``), which run one after another with every reset asserted again
between them, the first exactly as alone. The new tests run as
``lane_reset,lane_held``, ``histogram,reset_records`` and
``save_restore,save_held``. Each failed on the RTL as it stood, for seeds 1
to 4, with lines such as::

    lane 0 held in reset, write of 7 to lane 0 coefficient 61: no response within 15 cycles of its last word
    lane 1 held in reset, restore: no response within 1000 cycles of its last word
    lane 2 at the start of its reload, restore: no response within 1000 cycles of its last word
    lane 3: trim 13 carried 0 after a gain written during the reload of lane 3, the accumulator holds 12
    lane 3: 156 of 156 words of a save answered while the lane was held in reset were not written into its saved set
    lane 0: 8 of 156 words of a save under way when the lane was reset were not written into its saved set
    lane 0 bin 196 counts 9 after 12 lane resets with every sample at -7, all belong in bin 132

On that RTL writes to a held lane were answered after 569 to 657 cycles, a
restore to a held lane after 2,258 and a restore at the start of a reload
after 1,254. The bounds of ``lane_held`` are those of a running lane plus
one engine round (15 cycles for a write); save and restore keep the
specification's 1,000.

Mends
-----

================  ===========  ==============================================================
Fault             Commit       Mend
================  ===========  ==============================================================
2, save           ``e52f752``  ``back_need_ready`` only for LMS updates; a save's and a
                               restore's RAM writes no longer wait for the lane's buffer
1, access         ``1eb999f``  no hold on a lane's later accesses; save and restore take one
                               step in each of the lane's slots (630 and 631 cycles); a send
                               that the lane can't take is deferred, the first into the
                               resend slot, any other owes the lane one whole reload
                               (``reload_owed``, 4 flops)
3, records        ``da576b9``  ``record_valid`` in the lane datapath rises with the first
                               word's record; both continuous buffers write only after it
                               (1 flop a lane)
4, ``pe`` budget  ``8581468``  the lane flow sets no repair target of its own on ``pe`` and
                               the trims, so repair aims at the constraint's 443 ps
================  ===========  ==============================================================

After the mends the three tests pass with the twelve runs (``d57d7dd``,
``signoff run --only lock,design,bench``: 20 of 20 items). With every sample
at -7 and twelve resets of each lane, all counts are in bin 132 (3,022 to
3,037 a lane). Lint with latches refused and the four-state reset check
pass. The LMS engine synthesized alone at SS gave +41.4 ps at the RAM
address pins (+6.8 before) and +51 ps on ``reload_index`` (+89 before).

The mutant check, run on a scratch copy during the work, caught 29 of 30 and
19 of 20. The survivor was the deferred send's
``~(back_send & lane_accepted[lane])`` inverted for lane 1. ``bc34222`` adds
a case to ``lane_held`` that writes two gains on each lane after its reload
has sent them; on that mutant it fails::

    lane 1: last trim 0 is -19, but -14 was written during the reload after that trim was sent

Fault 4 is held by ``make lane-budgets``, which now also fails a repair
target in the lane flow's settings later than the constraint's; its bad case
(``tests/cases/lane_budgets/rxdsp_lane.cfg.tcl``, the old 478 ps) fails it::

    The partition flow's repair targets against the constraint's 443.0 ps
    pe* trim_valid trim_index* trim_value*       478.0  LATER

Response and reload times
-------------------------

``17f06aa`` times every packet in every run, from the edge that takes its
last word to the first edge with its response valid, and fails one over its
bound. Over the twelve runs at the default seed and seeds 1 to 4:

===================  =========  ============  =======
Op                   Packets    Max cycles    Bound
===================  =========  ============  =======
1 register write     810        2             3
2 register read      839        2             3
3 coefficient write  28,115     11            12
4 coefficient read   16,995     11            12
5 save               105        630           1,000
6 restore            90         631           1,000
7 histogram read     15,093     10            12
===================  =========  ============  =======

Reloads are timed from the first core edge with both resets released to the
AFE's gain trim 49, so a little over the span from ``status_reload``: at most
638 cycles after a lane reset with no access, and 1,561 with 79 accesses
taking 234 slots. The bound is 660 cycles plus 4 for each slot. Set one
cycle under a measured maximum, the monitor failed (``op 3 response header
11 cycles after the last word, bound 10``).

Layouts
-------

Two layouts were made before the release:

* trial-1, ``46e444a`` at four threads: the RTL of 1.2 with the two flow
  changes (``pe`` budget, a 12 ps hold margin at the top). Flat hold read
  +12.3 ps at FF in both modes, flat setup +24.4 ps (func SS), ``pe`` and the
  trims +80.0 ps, every ``make check-clocks`` target was met, and the
  stale pending row of the shift hold failed ``make flat-timing`` until it
  went (``0de74ea``). The lane's power was 22.873 mW.
* trial-2, ``2216f38``'s RTL and flow at eight threads (the release's): flat
  setup +31.6 ps (func SS), hold +13.0 ps at FF, ``pe`` and the trims
  +86.5 ps, ``core_clk`` insertion 365.4 ps, partition core trees 161.0 to
  166.8 ps, ``lane_clk`` 302.7 / 60.8 ps, every budget of ``make
  lane-budgets`` holding. The lane's whole sign-off run was stopped after
  its first 17 checks had passed (equivalence among them), to leave the
  machine to release-1-3.

Lane power
----------

The first release-1-3 attempt, a fresh clone of ``d57d7dd``, failed the
lane's goals check on power, with everything else of the lane passing::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 22.976 (at most 22.9)

Three attempts followed, each laid out at eight threads and judged by the
lane's sign-off power check (the workload at TT):

=============================================  ===========  ==================
Layout of the lane                             Power        Setup (sign-off)
=============================================  ===========  ==================
RTL of 1.2 (release-1-2)                       22.877 mW    +44.8 ps
RTL of 1.2 with the ``pe`` budget (trial-1,    22.873 mW    not run
four threads)
mended RTL, setup margin 15 ps (attempt 1)     22.976 mW    +45.2 ps
mended RTL, the router's power recovery on     no change    -
global routes after setup repair
mended RTL, setup margin 5 ps                  22.995 mW    +21.1 ps
=============================================  ===========  ==================

The power recovery ran its passes and took every move back (``RSZ-9930``,
it saved no area or cost slack), so the layout did not change. A 5 ps
margin gave back 24 ps of setup and no power. By the sign-off's instance
report, attempt 1 against trial-1 holds +0.288 mW in logic cells and
+0.079 mW in the datapath's flops, against -0.149 mW in the tree buffers
and -0.115 mW in repair buffers, while the coefficient buffer's flops read
0.238 mW in both, so the coefficient traffic of the workload did not move.
The cause of the 0.1 mW was not traced further. The goal stands open in
``signoff/pending`` with the figure of attempt 1, whose layout the release
keeps (setup margin 15 ps).

Router short at the top
-----------------------

The same attempt's top failed the routing check on one short, which the
flow's router had reported and left::

    fail rules/Short/M4: 1 in .../routing/violations.txt: inst:u_align.g_ram[3].u_ram.u_ram and sram_clock5759 at 474.726 144.876 um

The clock net of that SRAM's ``rclk`` dropped a via from M5 onto the pin
(48 by 24 nm on the west edge), whose M4 enclosure reaches 36 nm into the
macro's obstruction. The 4 um channel west of the SRAM holds two M5 supply
stripes and the other pins' drops. On a copy of that build, routing the
net again on its own, with three other seeds of the router or with the net
first, kept the short; routing it first with the 21 nets whose pins lie
within 2 um cleared it in one round. The ECO now does that for every net in
violation, and the finish stage fails a level that still has a router
violation.

Weaknesses
----------

* ``record_valid`` needs a lane reset of at least 9 lane cycles, so that
  stages 2 to 10 hold position 24; the specification's minimum is 16.
* The decisions of the first two words after a lane reset are not
  delivered, since a write pairs the record of word t with the decisions of
  word t + 2 (``doc/interface.rst``, Continuous buffers).
* ``reset_records`` sees records only through the histograms; nothing checks
  from outside that the first record is the first word's, or the decision
  half of fault 3. The lane's own sign-off bench does not run it.
* Two deferred sends or a restore during a reload cost the lane a whole
  further reload (about 620 cycles, 50 more trims).
* Ops 1, 2, 5 and 6 never meet contention in the bench, and no reload held
  two saves or restores.
