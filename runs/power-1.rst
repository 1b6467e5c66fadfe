power-1: where the power goes, on the 1.0.1 layouts
====================================================

Release 1.1 must take the lane from 27.09 to at most 24.4 mW and the block
from 185.31 to at most 172 mW on the same workload. This record splits the
signed-off power of release-1-0-1 by unit and by group, and lists the
registers whose data rarely changes while their clock runs every cycle. The
figures are those of the release-1-0-1 sign-off (whole run; the release run
gave the same), whose layouts are those of signoff-lane-10 and
signoff-top-7. Nothing was run again: ``scripts/power_split.py`` reads the
sign-off's ``power/instances.tsv``, ``power/mode.sdc``,
``activity/activity.tcl`` and ``report.json`` and the routed netlist
``6_final.v`` of the same build.

The report lines used::

    rxdsp_lane  power  annotated  100 % (at least 95), of 182323 pins
    rxdsp_lane  power  total      27.09 mW on the run test=workload, mode func, corner TT
    rxdsp_lane  power  note       activity comes from a run without cell delays, so glitch power is left out
    rxdsp       power  annotated  100 % (at least 95), of 81776 pins
    rxdsp       power  total      185.3 mW on the run test=workload, mode func, corner TT
    rxdsp       power  note       each rxdsp_lane counts with the 27.09 mW of its own run
    rxdsp       power  note       the power of tpram_64x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

How the split is made
---------------------

The groups are the sign-off's own. A register is a flop or latch
(``DFF*``, ``SDF*``, ``DHL*``, ``DLL*``). The clock network is every cell
whose output carries a clock: the script traces each clock port of the mode's
SDC through every cell but registers, which finds the tree buffers
(``clkbuf_*``, and the ``capture_delay*``, ``core_clk_balance*``,
``root_feed*``, ``sram_clock*`` and ``scan_clk_port*`` buffers that the flow
adds), the clock mux wrappers and the top's two clock gates. Clock gates
therefore count in the clock network, as the sign-off counts them. Macros are
the SRAMs and the partitions. At the top each partition counts with its own
run's 27.09 mW and each SRAM with its Liberty power plus the assumed
``power.macro_mw`` (3 mW per 64x64, 2 mW per 256x32), as the sign-off counts
them. The script adds the groups up and exits 1 unless each of ``power_mw``,
``sequential_``, ``combinational_``, ``clock_``, ``macro_``, ``internal_``,
``switching_`` and ``leakage_power_mw`` matches the report within 0.005 mW;
it also exits 1 on a line that it cannot read. Both levels reconcile to the
last printed digit.

A unit is the instance's hierarchical prefix. Synthesis leaves most
combinational cells and the tree buffers without a hierarchical name (34,357
cells and 13.23 mW in the lane), so each of those is given to the unit that
most of its fan-out reaches, through other such cells; one that drives only
ports goes to the unit that drives it. That part of the unit split is an
attribution, not a measurement.

The lane
--------

=============  =========  =====
Group          mW         Share
=============  =========  =====
sequential     13.855     51.1%
combinational  9.362      34.6%
clock network  3.873      14.3%
macros         0          0
total          27.090
=============  =========  =====

Internal power is 16.855 mW, switching 10.175 mW and leakage 0.059 mW. By unit
(mW):

======================  ==========  =============  =====  ======  =====
Unit                    Sequential  Combinational  Clock  Total   Share
======================  ==========  =============  =====  ======  =====
u_core.u_front          3.379       2.737          0.736  6.852   25.3%
u_core.u_ffe            1.246       3.400          0.237  4.882   18.0%
u_core (own registers)  3.245       0.451          0.680  4.377   16.2%
u_stream.u_record       1.439       0.526          0.634  2.599   9.6%
u_core.u_phase          0.795       1.037          0.208  2.039   7.5%
u_stream.u_decision     1.161       0.381          0.492  2.033   7.5%
u_core.u_dfe            1.047       0.681          0.267  1.994   7.4%
u_core.u_coef           1.255       0.010          0.510  1.775   6.6%
u_coef_fifo             0.243       0.033          0.090  0.365   1.3%
resets, muxes, rest     0.047       0.109          0.019  0.175   0.6%
======================  ==========  =============  =====  ======  =====

Half of the lane's power is in its 7,354 registers, and the largest bus is
``u_core.delayed`` (1,250 flops, 2.75 mW), the sample delay line, whose data
moves every cycle. A flop costs about 2.2 uW when its data toggles every
other cycle and still 1.25 uW when it never changes (``u_core.u_coef.offset``,
0.500 mW for 400 flops), so the clock edge alone is over half of a busy
flop's power.

The top
-------

=================================  =========  =====
Group                              mW         Share
=================================  =========  =====
sequential                         5.649      3.0%
combinational                      5.807      3.1%
clock network                      2.839      1.5%
macros: four lanes, own runs       108.358    58.5%
macros: 12 SRAMs, Liberty          34.652     18.7%
macros: 12 SRAMs, assumed          28.000     15.1%
total                              185.306
=================================  =========  =====

The macro figure of the report is the sum of the three macro rows
(171.011 mW). The top's own cells take 14.295 mW. By unit, with the SRAMs in
the unit that holds them (mW):

===============  ==========  =============  =====  =======  =======  =====
Unit             Sequential  Combinational  Clock  Macros   Total    Share
===============  ==========  =============  =====  =======  =======  =====
u_align          3.986       3.785          1.695  22.736   32.203   17.4%
u_lane0          0           0.120          0.124  27.090   27.333   14.8%
u_lane3          0           0.138          0.045  27.090   27.273   14.7%
u_lane2          0           0.064          0.024  27.090   27.178   14.7%
u_lane1          0           0.066          0.014  27.090   27.170   14.7%
u_hist           0.609       0.654          0.494  19.899   21.656   11.7%
u_lms            0.557       0.704          0.260  20.017   21.538   11.6%
u_cfg_regs       0.278       0.002          0.128  0        0.409    0.2%
u_cfg            0.182       0.005          0.050  0        0.237    0.1%
top level        0           0.269          0      0        0.269    0.1%
the rest         0.035       0              0.003  0        0.038    0
===============  ==========  =============  =====  =======  =======  =====

A lane's row holds the buffers and tree branches that feed its pins. The
deskew buffers' own registers (``u_align.g_lane[*].u_lane.history``, 1,000
flops, 2.12 mW) move every cycle.

Registers whose data rarely changes
-----------------------------------

From the workload's per-pin activity, the table gives each register bus whose
outputs change in at most one of 16 clock cycles on average, with its flops'
power (their clock pins included). "Q per cycle" is the mean number of
output changes per flop and clock cycle, and "clocked" is the share of cycles
in which the bus's clock pins see an edge. In the lane every one of these buses is
clocked in 100% of cycles.

=================================  =====  ==================  ======
Lane bus                           Flops  Q per cycle         mW
=================================  =====  ==================  ======
u_stream.u_record.storage_q        992    0.0285              1.231
u_stream.u_decision.storage_q      800    0.0312              0.986
u_core.u_coef.skew                 400    0.0001              0.506
u_core.u_coef.offset               400    0.0001              0.500
u_coef_fifo.storage_q              128    0.0009              0.151
u_core.u_coef.bound                120    0.0007              0.151
u_core.u_coef.tap                  16     0.0003              0.037
u_coef_fifo.update_data_q          16     0.0056              0.019
u_core.u_coef.unreachable          12     0.0000              0.016
u_core.u_coef.dfe_tap              8      0.0004              0.013
u_core.u_coef.level                8      0.0000              0.011
u_core.u_coef.trim_value           8      0.0006              0.011
u_core.u_coef.trim_index           6      0.0021              0.008
pointers, synchronizers, strobes   98                          0.130
all listed                         3,012                       3.770
every register of the lane         7,354                       13.855
=================================  =====  ==================  ======

The coefficient registers (``u_core.u_coef``, 980 flops with the trims and
``waiting``) take 1.255 mW, and each flop changes about once in 1,000 to
10,000 cycles.
The two stream buffers' 16-word storage (1,792 flops) takes 2.217 mW; each
word is written once in 16 cycles, and each bit then changes in 3% of cycles.
The coefficient FIFO's storage and update word (144 flops) take 0.170 mW. The
tree branches that the script gives to these units take a further 1.73 mW
(``u_core.u_coef`` 0.510, ``u_stream.u_record`` 0.634,
``u_stream.u_decision`` 0.492, ``u_coef_fifo`` 0.090), part of which serves
the read registers in the same units.

===========================================  =====  =======  ==================  =====
Top bus                                      Flops  Clocked  Q per cycle         mW
===========================================  =====  =======  ==================  =====
u_hist.g_bank[*].u_bank.write_count          128    98.4%    0.0478              0.169
u_hist.g_bank[*].u_bank.config_read_data     128    98.4%    0.0000              0.162
u_cfg_regs.slips                             64     100%     0.0000              0.082
u_cfg_regs.marker, mask                      100    100%     0.0000              0.128
u_cfg packet words (four of 32 bits)         128    100%     0.0002 or less      0.164
u_lms read data, reload and resend indices   96     99.9%    0.0009 or less      0.123
u_align.u_period (divider and word counts)   158    100%     0.0002 or less      0.204
u_align.g_lane[*].u_lane (positions)         188    100%     0.0049 or less      0.231
all listed                                   1,329                               1.697
every register of the top                    3,257                               5.649
===========================================  =====  =======  ==================  =====

The listed flops lie in ``u_align`` (361), ``u_hist`` (327), ``u_lms``
(255), ``u_cfg_regs`` (217), ``u_cfg`` (142), ``g_ready`` (24) and the reset
synchronizer (3). The top's configuration and status registers are of the
same kind as the lane's coefficients: written by a configuration packet and
then held. Note
that the two clock gates that the top has, on the LMS engine and the
histograms, are open in 99.9% and 98.4% of the workload's cycles, so they
save next to nothing on this workload.

What the figures suggest
------------------------

In the lane, gating the coefficient registers, the 16 words of each stream
buffer (one gate per word, opened by its write) and the coefficient FIFO's
storage would stop the clock to 2,916 flops that now take 3.64 mW, and to the
tree branches that feed only them. The stream words keep one edge in 16.
Taking away their enable muxes also removes the storage write muxes, which
see new write data every cycle (part of the 0.91 mW of combinational power in
the two stream units). Against that come the gates themselves, about 45 of
them in the lane, each clocked every cycle. As a rough estimate from these
figures, and not a measurement, that is 3.5 to 5 mW off the lane's
27.09 mW, which would meet the 24.4 mW goal; the flop power alone (about 3.5 mW after the
stream words' remaining edges) would. Each lane's saving counts
four times in the block's figure.

At the top, the held registers take 1.7 mW at most, so they give little. Most
of the block's power that the design can move is in the lanes. The SRAM
views charge each clock edge whatever the chip enable does (the 256x32 view
takes 2.7 pJ a cycle on its clock pin alone), and the LMS engine's SRAMs are
enabled in about 30% of cycles and the histograms' in 66%. Gating each SRAM
clock with its enable would lower the SRAMs' Liberty share (34.65 mW) in
proportion, but on a typical-only stand-in view, so that figure would stay an
estimate. The assumed 28 mW stays as it is.

What was run and what was not
-----------------------------

``scripts/power_split.py`` ran on both levels and reconciled with both
reports. It failed, as it must, on the two bad inputs of
``tests/cases/power_split/``: a report that counts the tree buffer of a small
netlist as logic (exit 1, ``clock 0.007 mW against the report's 0.000 mW``)
and a table cut off in its last line (exit 1, ``cannot parse``). Their
``.expect`` files give the messages, and ``make check-cases`` runs both
(``case-power-clock-as-logic``, ``case-power-truncated``). No power was measured on a changed design, so every
saving above is an estimate. Glitch power is not in the sign-off's figures.

Commands::

    B=/var/cache/rxdsp/release101build
    S=$B/signoff/rxdsp_lane
    python3 scripts/power_split.py $S/power/instances.tsv --report $S/report.json \
      --netlist $B/rxdsp_lane/6_final.v --sdc $S/power/mode.sdc --activity $S/activity/activity.tcl --depth 2
    S=$B/signoff/rxdsp
    python3 scripts/power_split.py $S/power/instances.tsv --report $S/report.json \
      --netlist $B/rxdsp/6_final.v --sdc $S/power/mode.sdc --activity $S/activity/activity.tcl \
      --block rxdsp_lane=$B/signoff/rxdsp_lane/report.json \
      --macro-mw tpram_64x64=3.0 --macro-mw fakeram7_256x32=2.0
    C=tests/cases/power_split
    python3 scripts/power_split.py $C/tiny.tsv --report $C/clock_as_logic.report.json \
      --netlist $C/tiny.v --sdc $C/tiny.sdc
    python3 scripts/power_split.py $C/truncated.tsv --report $C/clock_as_logic.report.json \
      --netlist $C/tiny.v --sdc $C/tiny.sdc
