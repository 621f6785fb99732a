# OUTPUT LOADS
# About 25 um of M4 or M5 (0.19 fF/um) to the neighbouring block's port buffer, and its input.
set_load 5 [all_outputs]
