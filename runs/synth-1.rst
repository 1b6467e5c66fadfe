synth-1: first synthesis of both levels
=======================================

The first synthesis of the full RTL at the SS corner, with ``FFE_TAPS`` at
the planned 3 and every unit kept apart for counting.

===========================  ======  ============================
Unit                         Cells   Note
===========================  ======  ============================
``rxdsp_lane_ffe``           15,800  3 taps, 75 products
``rxdsp_lane_front``         9,075   input, offset, skew filter
``rxdsp_lane_stream``        7,137   decision and record buffers
``rxdsp_lane`` own           3,841
``rxdsp_lane_coef``          3,263
``rxdsp_lane_phase``         2,633
``rxdsp_lane_dfe``           2,057
``rxdsp_lane_coef_fifo``     684
lane total                   44,500  7,658 registers
``rxdsp_align``              7,856
``rxdsp_lms``                2,248
``rxdsp_hist``               2,179
``rxdsp_cfg`` and registers  1,524
top own total                13,827  3,241 registers
===========================  ======  ============================

Four lanes and the top come to 191,800 cells. One tap costs about 5,270
cells a lane, so ``FFE_TAPS`` went to 2 (170,600 cells), the choice nearest
128,000. Worst slack before placement was -135 ps in the lane and -256 ps in
the top, with ideal clocks, and is taken up in the placement runs.
