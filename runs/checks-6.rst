checks-6: the project's checks on the layouts of route-4
========================================================

``make signoff-scripts`` on route-4 (commit ``0bb2b02``): the lane as in
signoff-lane-5 (one delay buffer on the sample capture flops, samples at
380 ps), and the top with hold repair kept off the sample nets and its own
chain outputs repaired for flat shift hold. Every check passes but the flat
setup of the sample capture at SS:

=====================  ==============================  ==============================
Check                  checks-2 and -4                 checks-6
=====================  ==============================  ==============================
flat func setup, SS    -81 ps, 604 ends (miss)         -24.0 ps, 604 ends (miss)
flat func setup, FF    -13 ps (miss)                   +12.5 ps
flat func hold         +31 (SS), +11.5 (FF) ps         +28.8 (SS), +9.7 (FF) ps
flat shift hold, SS    -102 ps, 4 outputs (miss)       +10.1 ps
flat shift hold, FF    -47 ps (miss)                   +9.7 ps
lane alone             pass in both modes              pass in both modes
Gray buses, SS         worst 103.5 ps (raw 159.8)      worst 103.5 ps (raw 159.9),
                                                       path 331.5 ps
Gray buses, FF         pass                            worst 43.6 ps
``lane_clk``, flat     272 ps, 37.5 ps                 272.6 ps, 37.5 ps
``core_clk``, flat     475.5 ps, 41.8 ps               475.6 ps, 42.6 ps
SLVT share             lane 7.3%, top 5.9%             lane 7.3%, top 3.1%
pe latency             12                              12 (11 for 13 pins)
scan shift             16 and 72 chains                16 and 72 chains, 501 bits
four-state reset       pass                            pass
=====================  ==============================  ==============================

The 57 ps that the two hold buffers took from each sample path are back. The
remaining miss is the top's port buffer (about 30 ps at SS) on top of a
partition that takes the top's whole 380 ps; doc/plan.rst gives the
arithmetic and what would close it.
