checks-5: the project's checks on the layouts of route-3
========================================================

``make signoff-scripts`` on the layouts of route-3, built in a scratch
folder whose DEFs are identical to those in ``build/``. Every check passes,
at SS and FF where it has corners:

=====================  ==============================  ==============================
Check                  checks-2 and -4                 checks-5
=====================  ==============================  ==============================
flat func setup, SS    -81 ps, 604 ends (miss)         +5.2 ps
flat func setup, FF    -13 ps (miss)                   +26.9 ps
flat func hold         +31 (SS), +11.5 (FF) ps         +31.3 (SS), +10.1 (FF) ps
flat shift hold, SS    -102 ps, 4 outputs (miss)       +31.3 ps
flat shift hold, FF    -47 ps (miss)                   +10.1 ps
lane alone, SS         pass                            setup +6.4, hold +31.3 ps
Gray buses, top, SS    worst 103.5 ps (raw 159.8)      worst 109.8 ps (raw 169.2),
                                                       path 364.5 ps
``lane_clk``           272 ps, 37.5 ps                 312 ps, 65.3 ps
``core_clk``, flat     475.5 ps, 41.8 ps               486.0 ps, 39.1 ps
SLVT share             lane 7.3%, top 5.9%             lane 7.0%, top 2.6%
pe latency             12                              12 (11 for 13 pins)
scan shift             16 and 72 chains                16 and 72 chains, 501 bits
four-state reset       pass                            pass
=====================  ==============================  ==============================

The lane tree's skew and insertion rose with the second delay buffer on the
sample capture flops, which are its latest sinks, and stay within their
limits (80 and 350 ps). The Gray spreads of the core-launched pointers rose
by about 8 ps with the core tree's insertion at the partitions. Cell counts
of the SLVT check: 41,731 in the lane (2,940 SLVT), 23,237 at the top (596).
