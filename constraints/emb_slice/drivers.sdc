# INPUT DRIVERS
# Every slice input is driven by a port register or a channel buffer of the top. BUFx4 is the strongest
# drive that the limits allow and close to what the top places there.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
