# OUTPUT LOADS
# About 20 um of M4 or M5 in the channel (0.19 fF/um) and one buffer or flop input of the top.
set_load 4 [all_outputs]
