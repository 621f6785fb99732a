# Two flops of slice chain 2 exchange names, so the netlist still shifts end to end but
# positions 100 and 1500 no longer hold the flops that the description names there.
# EXPECT ERROR chain 2 position 100 after
source tests/cases/scan_chain_tools.tcl
set first [find_flop $block [chain_flop $::env(SCAN_CHAINS) 2 100]]
set second [find_flop $block [chain_flop $::env(SCAN_CHAINS) 2 1500]]
set first_name [$first getName]
set second_name [$second getName]
$first rename scan_case_swap
$second rename $first_name
$first rename $second_name
puts "EDIT swapped the names of $first_name and $second_name"
