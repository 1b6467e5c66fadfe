# pe[3] moved from the south edge to the north edge
/^    - pe\[3\] + NET/,/;$/s/FIXED ( \([0-9]*\) 120 )/FIXED ( \1 101940 )/
