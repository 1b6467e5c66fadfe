# Bad input of the lane budget check: partition flow settings that repair pe and the trims
# to 478 ps after the pin's clock edge, 35 ps later than the constraint's 443 ps
set pin_clock lane_clk
set setup_uncertainty 28
set pin_arrivals {{pe* trim_valid trim_index* trim_value*} 478}
