# clocks and lane interfaces of the small top, pe 40 ps at the pins
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 941 [get_ports lane${lane}_clk]
  set_input_delay 380 -clock lane${lane}_clk [get_ports lane${lane}_sample*]
  set_output_delay 842 -clock lane${lane}_clk [get_ports lane${lane}_pe*]
}
