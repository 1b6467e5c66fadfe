repairs-2: the top's fault entries, the ECO round and the lane's power
======================================================================

Release 1.3 (release-1-3) left three things between it and SIGNOFF PASS: the
top's faults check had failed all 13 entries on a time-out, the lane's power
goal was missed by 0.08 mW, and the ECO round for router violations passed
an option that OpenROAD's ``detailed_route`` lacks. This record traces each
on the layouts of release-1-3 (a clone of ``e7a2db1``) and on one rebuild of
both levels with the changes, before the release that lays them out
(release-1-4).

The top's fault entries
-----------------------

Bench builds
   The bench build of each fault compiles the simulator's C++ as one unit
   at ``-O1`` on one thread. Verilated with the sign-off's own options and
   compiled one at a time beside one other on a quiet machine:

   ==========================  ==========  =====  ========  ============
   bench                       C++         files  compile   peak memory
   ==========================  ==========  =====  ========  ============
   ``a24915f`` (release 1.2)   32.6 MB     53     6 min 58  2.17 GB
   ``e7a2db1`` (release 1.3)   38.7 MB     57     9 min 01  2.79 GB
   ==========================  ==========  =====  ========  ============

   The growth is the new tests' process (a 56,600-line coroutine) and the
   time monitor. A build takes 9 minutes, not an hour.

What the time-out was
   In release-1-3 the faults check ran from 06:40 to 07:41, alone in the
   top's run: every other check of the run had ended by 06:40. The check
   runs as many fault entries at once as the run has cores, so all 13
   builds started together (``-j 14``), each beside a sign-off process of
   0.7 GB. The release script's own accounting (``time -v``) shows 519,173
   major page faults and about 200 GB read from disk over the whole
   release, where a build needs its 2.8 GB in memory: the machine (47 GB,
   no swap) was paging. The compilers' assembly files in ``/tmp`` were
   still growing at 07:13 and 07:41, so the builds ran, slowly.

The probe at 14 cores
   ``signoff run signoff/rxdsp.toml --only faults -j 14`` on release-1-3's
   build, with nothing else running: all 13 entries ran at once and took
   519 to 611 s each, the check 1,129 s with the clean copy. It still
   failed, on 9 entries::

       fail skews_stuck1_lane0: no item of bench:run/test=histogram went
       from pass to fail (fail run/test=histogram,reset_records: ...)

   Since repairs-1 the histogram test runs as
   ``+test=histogram,reset_records``, so its item is
   ``run/test=histogram,reset_records``, and the 9 entries that name
   ``bench:run/test=histogram`` named an item that no longer exists.
   Release 1.3 would have failed the check without the time-out.
   ``21628aa`` names the new item.

The probe at 8 cores
   The same check with the new item names and ``-j 8`` ran 8 entries at
   once, then the other 5 with the clean copy: **13 of 13 passed**, in
   1,965 s, each entry 611 to 697 s, while a rebuild of both levels and the
   project's checks ran beside its second half. The four ``offset49_stuck0``
   entries failed the datapath and model runs, the other nine the
   histogram run. The top's sign-off runs in ``make signoff`` now take
   ``SIGNOFF_TOP_CORES`` (8), the lane's keep 14.

The ECO round
-------------

The round in ``flow/eco.tcl`` had routed the nets in violation first
(``-first_nets``, an option of the team's router alone) after removing
their wires and those of the nets whose pins lie within 2 um. On the routed
top of release-1-3's first attempt (the same ``5_2_route.odb`` as the
release's), the round without that option, with the router's seed set to
the round's number, left 0 violations after round 1, as it had with the
option: removing the nearby nets' wires is what cures the short at the SRAM
``rclk`` pin. ``80bd704`` drops the option. In the rebuild below the top's
ECO again met one router violation and cleared it in round 1.

The lane's power
----------------

Per-instance power of release-1-3's lane against a layout of 1.2's RTL
(trial-1 of repairs-1): internal power was equal (13.839 against
13.850 mW); switching power rose 0.120 mW, in unnamed logic (+0.094 mW) and
the front end (+0.047 mW), against less in ``u_stream.u_record``
(-0.028 mW). Synthesis of the changed RTL gave another cell mix (for
example 169 AO22x1 in place of 37), and two layouts of 1.2's RTL had read
22.873 and 22.877 mW. The 0.1 mW was placement and synthesis spread, not
one cause.

The tree buffers are a cause of their own: 410 BUFx12 in LVT, 1.14 mW of
internal power and 1.77 mW of switching. Of the 370 leaves that drive
registers, 145 hang on the ungated root with about 29 registers each, and
the tree builder fills a leaf only to about 30 pins by itself. With
``-sink_clustering_size 48`` (``704f0e3``, ``clock_cluster_size`` in the
lane's settings):

==================================  ==============  ==============
lane, from release-1-3's placement  release-1-3     leaves of 48
==================================  ==============  ==============
tree buffers / ungated leaves       410 / 145       346 / 101
tree buffers, internal              1.139 mW        0.816 mW
tree buffers, switching             1.771 mW        1.715 mW
logic cells, internal + switching   9.011 mW        9.025 mW
workload power (sign-off, TT)       22.976 mW       22.596 mW
``lane_clk`` mean arrival (flow)    256.0 ps        261.1 ps
flow setup / hold, final (ps)       +31.6 / +13.0   +28.6 / +13.0
==================================  ==============  ==============

The leaves aim at a 33.1 ps slew at the registers, as before.

The rebuild
-----------

A clone of ``704f0e3`` with release-1-3's build, ``make gds
layout_picture THREADS=8``: the lane from its floorplan, the top from
synthesis on the new lane views, 6 min 45 s in all. Then the lane's
sign-off checks that the tree touches (``--only
slack,clocks,electrical,corners,parasitics,power``) and ``make -k
signoff-scripts``. Every one passed:

=====================================  ==============  ==============
figure                                 release-1-3     rebuild
=====================================  ==============  ==============
lane power, sign-off (TT, workload)    22.976 mW       22.596 mW
lane setup / hold, sign-off            +45.2 / +12.8   +32.2 / +12.3
flat setup func SS / hold func FF      +31.6 / +13.0   +28.6 / +13.0
flat ``pe`` and trims (SS)             +86.5 ps        +73.6 ps
flat sample setup SS / FF              +112.7 / +83.9  +70.5 / +69.2
flat sample hold SS                    +136.7 ps       +128.9 ps
``lane_clk`` insertion / skew (SS)     302.8 / 60.8    312.1 / 70.6
flat ``core_clk`` insertion / skew     365.4 / 33.2    375.5 / 35.6
partition ``core_clk`` trees           161.0 to 166.8  158.9 to 162.6
=====================================  ==============  ==============

The sample window lost 19 ps at the lane alone and 42 ps flat. On the
lane's worst sample path (``sample[86]``) the capture clock comes 9.7 ps
later on the new leaves, and the hold repair, which that makes longer,
puts a third buffer of 30 ps on the sample input. Both sides of the window
stay over 69 ps. ``lane_clk`` skew rose to 70.6 ps of the 80 ps limit, and
the flat ``pe`` margin fell to +73.6 ps, 3.6 ps above its 70 ps target.
