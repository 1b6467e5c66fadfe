# the third histogram SRAM turned to S
s/^\(    - u_hist\.g_bank\\\[2\\\]\.u_bank\.u_ram\.u_ram fakeram7_256x32 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 S ;/
