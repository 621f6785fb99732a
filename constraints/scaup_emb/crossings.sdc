# TCK AND CLK
# The clocks are unrelated. Every crossing is a two-flop synchronizer or a register that a synchronized
# handshake qualifies, so each path is bounded to one core cycle and has no hold check.
set crossing_bound 1176
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $crossing_bound
# Unrelated clocks: no hold relation from tck to clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $crossing_bound
# Unrelated clocks: no hold relation from clk to tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# ASYNCHRONOUS RESETS
# rst_n reaches the core only through its two-flop synchronizer (bypassed in test mode), and trst_n
# clears the TAP. Either may change at any time, so each is bounded to one core cycle without hold.
# The input delays only tie them to their clocks, at the clock pins: the bound counts from the port and
# ignores the tree, so an input delay that followed the tree's latency would be counted against it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $crossing_bound
# rst_n is asynchronous to clk: no hold relation
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $crossing_bound
# trst_n is asynchronous to tck: no hold relation
set_false_path -hold -from [get_ports trst_n]
