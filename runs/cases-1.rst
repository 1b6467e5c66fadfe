cases-1: every project check on a bad input
===========================================

Five of the project's own checks had never been seen to fail: the floorplan
and placement check (``make LEVEL.check``), ``check-bumps``, the AFE view
check, the four-state reset check and the tool check of continuous
integration. The bad inputs of the SLVT share and placed-design checks
(``tests/cases/vt``, ``tests/cases/placed``) were run by hand only, and the
placed case stopped on its first line without the SRAM's LEF, so it failed
for the wrong reason.

Each check now has a case in ``tests/cases`` and a target ``case-NAME`` in
``flow/cases.mk``, and ``make check-cases``, which ``make signoff-scripts``
runs, runs them all. A case passes only when its check fails and the check's
output matches every line of the case's ``.expect`` file. A check that
passes, stops before its verdict or misses for another reason fails the case.
Where a check reads a whole design, the bad input is made at run time in
``build/cases`` from the project's own file by a sed script of the case:

- the placed lane with ``pe[3]`` moved to the north edge,
- the placed top with one histogram SRAM turned to S,
- the committed bump points with one VDD bump 2 um off,
- the AFE views with the ``pe`` capacitance edited in the Liberty view,
- a copy of the RTL in which ``cfg_out_valid`` has lost its reset.

The reset check runs unchanged from a tree in ``build/cases/xcheck`` that
holds the edited RTL and links the bench and scripts. The tool check runs
with a search path in which ``verilator`` is not found. ``check-bumps`` now
fails with its own message when the floorplan wrote no bump points, where it
used to report a difference, and the AFE check takes its scratch folder from
``AFE_FRESH`` so that the case does not share one with ``make afe-views``.

Run
---

``make -k check-cases THREADS=2`` on commit ``3861ba8``, on the placed and
routed levels in ``build/``, whose ``6_final`` DEF, GDS and netlist equal
those of release 1.0. The run was held to two processors, with the simulator
limited to two threads on the command line. Every case passed in 12.8 s::

    floorplan-rxdsp_lane: the check failed its bad input, as it must (4 s)
    floorplan-rxdsp: the check failed its bad input, as it must (3 s)
    xcheck: the check failed its bad input, as it must (4 s)

==========================  ======================  ====================================  ============================================  ========  =========
Case                        Check                   Bad input                             Expected message                              Result    Time
==========================  ======================  ====================================  ============================================  ========  =========
``vt-slvt-heavy``           SLVT share              ``vt/slvt_heavy.def``, two of         ``slvt_pct 66.7 limit 28.0``,                 passed    0.3 s
                                                    three cells SLVT                      ``FAIL vt share``
``vt-truncated``            SLVT share              ``vt/truncated.def``, cut off in      ``COMPONENTS section unreadable (1 of 3)``    passed    0.4 s
                                                    ``COMPONENTS``
``placed-macros``           placed design           ``placed/bad_macros.def`` with the    SRAMs outside the core, not fixed,            passed    0.1 s
                                                    SRAM's LEF                            overlapping, off their supplies, illegal
                                                                                          placement, ``FAIL placed checks: 10``
``floorplan-rxdsp_lane``    ``rxdsp_lane.check``    placed lane, ``pe[3]`` on the         ``175 pins from lane_clk on the south edge    passed    4.3 s
                                                    north edge                            in M5 (not: pe[3])``, ``1 failed``
``floorplan-rxdsp``         ``rxdsp.check``         placed top, SRAM                      ``(fakeram7_256x32) in S, allowed N FN``,     passed    4.5 s
                                                    ``u_hist.g_bank[2]`` in S             ``1 failed``
``bumps``                   ``check-bumps``         bump points, one VDD bump moved       ``rxdsp.bumps.toml differs from the           passed    < 0.1 s
                                                                                          floorplan's bump points``
``afe-views``               AFE view check          Liberty view with ``pe`` at           ``rxdsp_afe.lib differs from                  passed    0.4 s
                                                    2 fF                                  scripts/gen_afe_views.py's output``
``xcheck``                  four-state reset        RTL copy, ``cfg_out_valid``           ``FAIL`` for both variants, ``cfg_in_ready    passed    4.0 s
                                                    without reset                         0 cfg_out_valid x dec_valid 0``,
                                                                                          ``XCHECK FAIL: 1512 unknown outputs``
``tools``                   tool check              search path without ``verilator``     ``missing tool: verilator``                   passed    0.8 s
==========================  ======================  ====================================  ============================================  ========  =========

Times are those of each target alone, make's start included.

Good inputs
-----------

Each target was run once more with its bad input replaced by the good one,
by a variable on the command line, and each failed with ``the check passed
its bad input``. The SLVT check passed the routed lane (9.7%), the placed
check the placed lane, the floorplan check both placed levels (``0
failed``), and the reset check the unchanged RTL copy (``XCHECK PASS``).
Where the case edits a copy, the edit was replaced by ``/dev/null``; the tool
case was given a tool that is on no path.

==========================  ===================================================  ======================
Case                        Good input                                           Case result
==========================  ===================================================  ======================
``vt-slvt-heavy``           ``VT_HEAVY_DEF=build/rxdsp_lane/6_final.def``        failed, check passed
``vt-truncated``            ``VT_TRUNCATED_DEF=build/rxdsp_lane/4_place.def``    failed, check passed
``placed-macros``           ``PLACED_CASE_DEF=build/rxdsp_lane/4_place.def``     failed, check passed
``floorplan-rxdsp_lane``    ``FLOORPLAN_EDIT_rxdsp_lane=/dev/null``              failed, check passed
``floorplan-rxdsp``         ``FLOORPLAN_EDIT_rxdsp=/dev/null``                   failed, check passed
``bumps``                   ``BUMPS_EDIT=/dev/null``                             failed, check passed
``afe-views``               ``AFE_EDIT=/dev/null``                               failed, check passed
``xcheck``                  ``XCHECK_EDIT=/dev/null``                            failed, check passed
``tools``                   ``MISSING_TOOL=no-such-tool``                        failed, check passed
==========================  ===================================================  ======================

A check that cannot run fails its case too. With ``PLATFORM=/nonexistent``
the placed case stopped on the missing SRAM LEF, the cause of the earlier
false result, and failed with ``the check failed for another reason or
could not run``. With an empty build folder the bump case failed on ``no
bump points in .../rxdsp/bumps.toml`` and the lane floorplan case on its
missing ``4_place.def``, and the SLVT case given the truncated DEF in place
of its own failed for want of its expected lines.

On the same build, ``make check-bumps rxdsp_lane.check rxdsp.check`` and
``make afe-views`` passed, so every bad case fails where its good input
passes. The rest of ``make signoff-scripts`` was not run here.

Kit and interpreter settings
----------------------------

``FLOW_HOME`` and ``PYTHON_EXE`` now default to ``/opt/orfs/flow``, as
``.ci/run`` sets it, and to ``/opt/eda/bin/python3``, the interpreter with
KLayout's module, and are exported to every recipe. Values from the
environment or the command line still win. Both were tried wrong, and make
stopped at once, before any recipe::

    Makefile:33: *** FLOW_HOME=/nonexistent has no platforms/asap7; set FLOW_HOME to the OpenROAD flow folder that holds the ASAP7 platform.  Stop.
    Makefile:38: *** PYTHON_EXE=/nonexistent cannot import klayout.db; set PYTHON_EXE to a Python 3 that has the klayout module.  Stop.

The interpreter is checked only for goals that merge a GDS (``gds``,
``LEVEL.gds``, ``signoff``, ``handoff``), so ``make ci`` does not need
KLayout. Goals that read no kit (``afe-views`` and the SLVT, bump, AFE and
tool cases) ran with both settings wrong. With neither variable set,
``make check-cases`` passed on the defaults.
