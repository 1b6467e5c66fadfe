checks-4: Gray buses with the shared clock path's pessimism removed
===================================================================

The Gray check of checks-2 took each bus's spread as the latest late arrival
of any bit less the earliest early arrival of any other, both from the clock's
source. The late and early arrivals carry the 5% derates in opposite
directions over the whole clock path, the part that every bit shares
included, which no pair of bits can see at once. For the pointers that the
core clock launches inside a partition, that path is about 500 ps long
(the top's tree, the partition's pin, its core tree), so the spread read
about 50 ps too high, and 8 of the 24 buses missed 150 ps by 2 to 10 ps.

The check now walks each launching flop's clock path back to the source
(through the partitions' pins and the root muxes by the input that carries
the clock), takes the last pin that all bits of the bus share, and removes
the late less the early arrival there, as timing reports do for clock
reconvergence. The report keeps the raw figure beside it. Run on the layouts
of signoff-top-3 and signoff-lane-5 (``make check-gray``), flat at the top,
SS::

    bus                                   raw   common   spread     path  result
    u_lane0/u_stream.u_decision.read_gray_q  148.2     58.6     89.6    318.1  pass
    u_lane0/u_stream.u_record.read_gray_q    159.8     58.7    101.2    331.5  pass
    u_lane0/u_coef_fifo.write_gray_q         154.2     50.7    103.5    327.0  pass
    u_lane0/u_stream.u_record.write_gray_q    71.8     34.8     37.0    141.4  pass

The shared pin is a leaf or branch buffer of the partition's tree for every
bus. All 24 buses pass at SS and FF, and the lane alone passes as well. The
check still fails its bad input (``make check-tests``: 1,072 ps on the
decision write pointer, where the bad netlist has no shared buffer).

=====================  ====================  ====================
Figure (SS, top)       checks-2              checks-4
=====================  ====================  ====================
worst spread           158 ps (miss)         103.5 ps
buses over 150 ps      8 of 24               0 of 24
worst path             331.5 ps              331.5 ps
=====================  ====================  ====================
