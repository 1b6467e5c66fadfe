checks-3: clock check filtered by each register's own clock
===========================================================

``all_registers -clock core_clk`` also returns the lanes' ``lane_clk``
registers, which lie behind the partitions' clock muxes, so the clock check of
checks-2 counted them under ``core_clk`` (32,673 sinks, 229 ps of skew). The
check now keeps a register only where the clock itself arrives at its clock
pin. Run on the layouts of signoff-top-3 and signoff-lane-5 (``make
check-clocks``), flat at the top::

    tree                sinks insertion  limit    skew  limit  result
    core_clk             4569     475.5    600    41.8    100  pass     (SS)
    core_clk SRAMs         12     537.4      -    46.8      -  pass     (SS)
    lane0_clk            7026     272.1    350    37.5     80  pass     (SS)
    core_clk             4569     283.2    600    26.7    100  pass     (FF)
    lane0_clk            7026     153.2    350    19.7     80  pass     (FF)

The 4,569 ``core_clk`` sinks are the top's 3,257 registers and 328 in each
partition. The other lanes match lane 0 within 0.5 ps. ``make check-tests``
still fails the check on its bad input (1,352 ps of skew on four registers).

==================  ==================  ==================
Figure              checks-2            checks-3
==================  ==================  ==================
core_clk sinks      32,673              4,569
core_clk skew, SS   229 ps (miss)       41.8 ps
core_clk insertion  475.5 ps            475.5 ps
==================  ==================  ==================
