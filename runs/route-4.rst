route-4: the lane of route-2 and the top without hold buffers on the samples
============================================================================

After signoff-lane-6, the partition returns to one delay buffer on its
sample capture flops and the 380 ps sample budget, which rebuilds its layout
of route-2 exactly (the same figures in signoff-lane-7). The top keeps the
two changes of route-3 that concern it alone: hold repair leaves the 1,208
nets from the sample ports to the partition pins alone, and the eight top
chain outputs are repaired to 120 ps more hold in shift mode. Both levels
rebuilt from synthesis at eight threads (commit ``0bb2b02``).

====================  ===============  ===============  ===============
Figure                top, route-2     top, route-3     top, route-4
====================  ===============  ===============  ===============
setup after ECO, SS   +19.6 ps         +26.5 ps         +37.9 ps
hold after ECO        +6.7 ps          +10.1 ps         +9.7 ps
router violations     0                0                0
hold buffers on the   2 a net          none             none
sample nets
flat setup, SS        -81 ps           +5.2 ps          -24.0 ps
flat shift hold, SS   -106 ps          +31.3 ps         +10.1 ps
====================  ===============  ===============  ===============

route-3's +5.2 ps rested on a second capture delay buffer in the lane, which
sign-off's port skew rule refuses (signoff-lane-6). The checks of this
layout are in checks-6.
