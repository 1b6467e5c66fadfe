scan-shift-sim-1: scan shift of both routed levels in the project's simulator
=============================================================================

Scan shift of the routed lane (16 chains) and of the top with its four lanes
(72 chains) ran in Icarus Verilog until now, although the simulator of the
tool settings had not been seen to fail at it. We ran the same bench,
netlists and chain lists in that simulator, four-state and from X, with the
kit's cell models and their specify blocks off (``GATE_SIM`` in
``tools/flow.mk``). It compiled the kit's models and both netlists at the
first try and gave the same result as Icarus Verilog, so ``make scan-shift``
and ``make scan-shift-tests`` now run in it.

The runs used the layouts of release 1.0, rebuilt in ``build/`` (both
``6_final.v`` files equal those of release 1.0 by hash). The simulator's runs
were made with ``make scan-shift`` and ``make scan-shift-tests`` on commit
``5f39c9a`` at 4 threads, and the Icarus Verilog runs with
``scripts/scan_shift.sh`` as it stood before, into ``build/scan-sim``. Other
runs shared the machine (load average 5 to 8).

Commands
--------

The script writes a file list (the include folder, the bench, the netlist
copies, then each kit model as a library) and compiles and runs it in one
command. ``SCAN_SIM`` is set by make to ``$(GATE_SIM)``, whose options
``tools/README.rst`` gives::

    $SCAN_SIM -f build/scan/rxdsp/files.f --top scan_shift_tb --seed 1

The Icarus Verilog runs compiled first and then ran, with a 900 s limit on
the run::

    iverilog -g2012 -o OUT/scan_shift.vvp -s scan_shift_tb -I OUT \
      tests/scan/scan_shift_tb.sv NETLISTS $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v
    timeout 900 vvp -n OUT/scan_shift.vvp

Results
-------

Times are the script's own, from the start of the compile to the end of the
run. The bench settings take under a second more.

======================  ================  =============  ======================================
Run                     Icarus Verilog    Simulator      Result
======================  ================  =============  ======================================
lane, 16 chains         171 and 233 s     1 to 2 s       passed, 501 bits each
top, 72 chains          1,122 s           2 s            passed, 501 bits each
bad input ``lengths``   213 s             1 s            FAILED, chains 5 (9 wrong) and 7 (8)
bad input ``swap``      234 s             1 s            FAILED, chains 3 and 4, 246 wrong each
======================  ================  =============  ======================================

The whole ``make scan-shift`` took 7.7 s and ``make scan-shift-tests``
5.9 s::

    scan shift passed: 72 chains, 501 bits each
    scan shift of rxdsp: 2 s, log in build/scan/rxdsp/scan_shift.log
    scan shift failed its bad input lengths on chains 5 7, as it must
    scan shift failed its bad input swap on chains 3 4, as it must

Icarus Verilog did not finish the top within its 900 s limit on the first
try (``scan shift of rxdsp did not finish``, 955 s with the compile). With
the limit raised to 3,600 s (``SCAN_TIMEOUT``) it passed in 1,122 s, of
which the compile took about 55 s, in 3.4 GB. The simulator's top took
0.4 GB.

The logs of the two simulators agree line for line at both levels and on
both bad inputs, the first four mismatches of each failing chain included,
for example::

    chain 7: cycle 466, bit 0, scan_out x, expected 1
    chain  5:  471 flops,  14 falling, 0 lockups, inverting, 503 bits checked, 9 wrong
    chain  7:  466 flops,  10 falling, 0 lockups, true, 503 bits checked, 8 wrong
    scan shift FAILED: 2 of 16 chains

The only difference is that Icarus Verilog pads ``true`` to the width of
``inverting`` in the summary lines. With the models' specify blocks on, the
lane also passed (2 s).

Checks of the simulator
-----------------------

Because the simulator is about a hundred times faster, we checked that it
does see a broken chain. Edits of the lane's netlist copy, made in
``build/scan-sim`` only, each failed as they should:

===========================================  =====  ========================================
Edit                                         Level  Result
===========================================  =====  ========================================
one scan input in chain 12 tied to 0         lane   chain 12 FAILED, 250 wrong
one scan enable in chain 12 tied to 0        lane   chain 12 FAILED, 360 wrong, ``x`` out
that tied scan input, in all four lanes      top    chains 12, 28, 44 and 60 FAILED
a missing semicolon                          lane   compile error, no summary line, exit 1
===========================================  =====  ========================================

``make scan-shift-tests`` now also checks which chains fail. ``lengths``
must fail on chains 5 and 7 and ``swap`` on chains 3 and 4, and any other
set fails the target. With the chains of ``swap`` set to 3 and 5 on the
command line it printed ``scan shift failed its bad input swap on chains 3
4, not 3 5`` and failed.

What was not run
----------------

Shift was simulated without delays, as before, so hold along the chains is
left to the sign-off timing of shift mode. Capture (``scan_en`` at 0) is not
simulated. No script calls Icarus Verilog any more, so the tool check leaves
it out.
