route-3: both levels with the sample capture budgeted across the hierarchy
==========================================================================

checks-2 showed the falling-edge sample capture at -81 ps of flat setup at SS
on all 604 capture flops, where each level alone passed. The path from a top
sample port to its capture flop read, at SS::

    380.0  622.3  input external delay (from the lanes' mean arrival, 242 ps)
     29.9  653.9  input3892/Y   the top's port buffer
     28.3  682.2  hold12583/Y   hold buffer of the top
     29.5  711.8  hold12584/Y   hold buffer of the top
     16.8  728.9  u_lane0/input3353/Y, the partition's port buffer
           648.3  required (fall edge at the flop 705.6, less 28 and 29.2)

The top's route stage had padded every sample net with two hold buffers
although these paths hold by over 200 ps at both corners: a probe of the
route stage on the same database showed +204 ps before its hold repair and
the buffers after it, while the repair's own worst endpoints lay elsewhere.
The partition's budget, the top's 380 ps, also left nothing for the top's
port buffer. Three changes, commit ``09a9c40``:

- The top keeps hold repair off the nets from each sample port to its
  partition pin (1,208 nets of 604 inputs), in the tree, route and ECO
  stages.
- The partition takes the samples 410 ps after its mean clock arrival, 30 ps
  for the top's port buffer and wire.
- The partition's capture flops get their falling edge through a second
  delay buffer (33 ps at SS). They were the latest sinks of the tree already,
  so the lane tree's skew rises from 37.5 to 65.3 ps, within the 80 ps limit,
  and its insertion from 272 to 312 ps, within 350.

The flat shift check's hold miss on the top's own chain outputs (-106 ps at
SS) comes from the flat view counting the partitions' later registers in the
mean arrival. The flow now repairs those eight outputs to 120 ps more hold in
shift mode. Sign-off's constraints are unchanged.

Both levels rebuilt from synthesis at eight threads (``make gds views``):

====================  ===============  ===============  ===============  ===============
Figure                lane, route-2    lane, route-3    top, route-2     top, route-3
====================  ===============  ===============  ===============  ===============
setup after ECO, SS   +6.5 ps          +8.1 ps          +19.6 ps         +26.5 ps
hold after ECO        +13.3 ps         +13.8 ps         +6.7 ps          +10.1 ps
router violations     0                0                0                0
cell area             6,568 um2        6,605 um2        48,920 um2       48,831 um2
flat setup, SS / FF   -81 / -13 ps                      +5.2 / +26.9 ps
flat shift hold, SS   -106 ps                           +31.3 ps
====================  ===============  ===============  ===============  ===============

The build in a scratch folder and the one in ``build/`` gave identical DEFs
at both levels. The project's checks on these layouts are in checks-5.
