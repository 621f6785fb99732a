# The flop at position 700 of slice chain 5 takes its scan input from the net ahead of
# position 699, so the chain loses one flop and its output polarity.
# EXPECT ERROR chain 5: a walking one comes out after
source tests/cases/scan_chain_tools.tcl
set skipped [find_flop $block [chain_flop $::env(SCAN_CHAINS) 5 699]]
set target [find_flop $block [chain_flop $::env(SCAN_CHAINS) 5 700]]
set bypass [[$skipped findITerm SI] getNet]
[$target findITerm SI] disconnect
[$target findITerm SI] connect $bypass
puts "EDIT [$target getName] SI now on [$bypass getName], around [$skipped getName]"
