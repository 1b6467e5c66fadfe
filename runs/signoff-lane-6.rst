signoff-lane-6: a second capture delay buffer breaks the port skew rule
=======================================================================

The whole run of ``rxdsp_lane`` (``signoff run signoff/rxdsp_lane.toml -j 8
--record``, 15 minutes) on the lane of route-3, whose sample capture flops
take their falling edge through two delay buffers and whose samples are
budgeted at 410 ps. Every check passes but the clocks::

    FAIL  clocks       12 of 13 items passed, 366 s
            fail port_skew/func/SS/lane_clk: 0.059072 ns (at most 0.04705),
            u_core.u_front.sample_fall[26]$_DFF_N_/CLK at 0.2945, mean 0.2355;
            151 of 174 port registers over
    SIGNOFF FAIL rxdsp_lane (not signed off): 26 passed; failed: clocks

Sign-off holds every register at a port within 5% of the period (47 ps) of
the mean arrival, since the port budgets count from that mean. With one
delay buffer the capture flops sat about 26 ps after it; the second buffer
(33 ps) puts them at 59 ps. The project's own clock check, which only holds
the whole tree to 80 ps of skew, passed the same layout (checks-5).

Other figures of this run: setup +5.1 ps, hold +13.2 ps, power 27.30 mW, DRC,
LVS, IR, mutants and coverage pass. The run wrote its figures to the record
of a scratch checkout only; ``runs/signoff.csv`` keeps those of
signoff-lane-5.

Decision: the second buffer and the 410 ps partition budget are taken back.
The top keeps hold repair off the sample nets and repairs its chain outputs
for flat shift hold (route-4). The flat sample setup stays a listed miss;
doc/plan.rst gives the arithmetic.
