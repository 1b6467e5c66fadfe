# the coefficient gates and the storage word gates stay open in every cycle
s/assign clock_enable = |write;/assign clock_enable = 1'b1;/
s/\.rst       (1'b0),/.rst       (1'b1),/
