# pe input capacitance edited by hand
/bus(pe) {/,/related_pin/s/capacitance : 0\.0010;/capacitance : 0.0020;/
