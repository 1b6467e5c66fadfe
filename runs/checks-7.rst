checks-7: the project's checks on the layouts rebuilt with pin-referred lane budgets
====================================================================================

``make -k signoff-scripts`` (``CHECK_THREADS=4``) on commit ``88d0463``, on
the layouts rebuilt from synthesis on ``2c11e14`` (those of signoff-lane-10
and signoff-top-7). Flat timing of the top now times the lane interfaces from
the lane clock at the block pins, with the 47 ps duty-cycle allowance, and
every check passes, so ``flat_setup_top`` has left the pending list::

    timing: rxdsp func SS passed
    timing: rxdsp func FF passed
    budgets: SS passed
    budgets: FF passed

One step failed and was fixed after the run: ``check-tests`` stopped on the
flat timing script's small bad input, which has no lane ports, when the new
interface report found no path (``find_timing_paths has nothing to report
on``). The script now says in its report that such a netlist has no lane
ports, and ``make check-tests`` on commit ``b1de3de`` gives every check
failing on its bad input, as it must.

Lane interfaces, timed from the clock at the pin (slack, ps):

=====================  ==========  ==========  ===============  ===============
Level and corner       Sample      Sample      ``pe``, trims,   ``pe``, trims,
                       setup       hold        setup            hold
=====================  ==========  ==========  ===============  ===============
lane alone, SS         +20.1       +172.2      +43.2            +291.9
lane alone, FF         +19.5       +277.6      +226.4           +165.1
block flat, SS         +44.8       +193.7      +77.0            +316.0
block flat, FF         +50.6       +288.3      +261.9           +176.9
top on lane views, SS  +44.7       +193.7      +76.9            +315.7
top on lane views, FF  +50.6       +288.3      +261.8           +176.8
=====================  ==========  ==========  ===============  ===============

The rows of the top on the partition's views come from one session a corner
that loads the routed top as ``scripts/lane_budgets.tcl`` does and takes the
worst slack of ``find_timing_paths`` from the sample ports and to the ``pe``
and trim ports. They agree with flat timing within 0.3 ps, so the views carry
the partition's tree insertion as flat timing sees it.

=============================  ==================  ==================
Figure                         checks-6            checks-7
=============================  ==================  ==================
flat setup, func, SS           -24.0 ps (miss)     +21.3 ps
flat setup, func, FF           +12.5 ps            +50.6 ps
flat hold, func, FF            +9.7 ps             +9.5 ps
``core_clk`` insertion / skew  476 / 42.6 ps       476.0 / 38.3 ps (SS, flat)
``lane_clk`` insertion / skew  273 / 37.5 ps       285.2 / 42.3 ps (SS)
Gray buses, worst spread       103.5 ps            67.9 ps (SS, 24 pass)
Gray buses, longest path       331.5 ps            297.4 ps (SS)
SLVT share, lane / top         7.3% / 3.1%         9.7% / 5.5%
``pe`` latency                 12 edges            12 edges
=============================  ==================  ==================

The lane budgets (``make lane-budgets``) hold at both corners: the top leaves
the partition 409.1 ps for its samples and 456.5 ps for ``pe`` and the trims
at SS (393.1 and 439.1 at FF), against 420 and 470 in its constraints, and
its shortest delays are 7.1 ps or more, against 0. Scan shift flushes all 16
chains of the lane and 72 of the top, the four-state reset check passes, and
both floorplans start at their planned utilization (0.566 of 0.58 and 0.520
of 0.52).

Flat setup at SS is now bound by a path inside the lanes' front end
(``u_lane0/u_core.u_front.early[11][9]``, +21.3 ps), not by the sample
capture (+44.8 ps). The Gray spread fell with the rebuilt lane's tree, which
was not studied further.
