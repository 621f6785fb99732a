# INPUT DRIVERS
# The neighbouring blocks drive each pin from a port buffer. BUFx4 is the strongest drive that the
# limits allow, and clocks get the same.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
