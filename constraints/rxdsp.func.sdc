# rxdsp functional mode

# inputs are driven as by the chip's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/rxdsp.func.views.sdc
