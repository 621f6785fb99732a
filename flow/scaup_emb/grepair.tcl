source flow/scaup_emb/corners.tcl
source flow/scaup_emb/procs.tcl
set kit_macros {}
set build $::env(TOP_BUILD)
read_db $build/groute_routed.odb
set ::clock_tree_built 1
read_sdc constraints/scaup_emb/func.sdc
source flow/common/rc.tcl
file mkdir $build/reports
set stage_clock [clock seconds]
free_test_ports

routing_layers
read_global_route_segments $build/groute_routed.segs
estimate_parasitics -global_routing
report_corners "Global route, before repair"
stage_done read

# SETUP
# Setup is repaired by sizing and swaps alone. Slew and long-wire repair here
# put 1,333 repeaters over the slices, which the legalizer moved to the column
# edges, and the full route that followed overflowed 34,030 times against
# 3,963 before it (run record 022). The misses now lie inside the island,
# on weak gates driving wires that the route made longer than placement
# estimated (run record 029).
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
stage_done repair_setup

# HOLD
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -skip_buffer_removal
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
stage_done repair_hold

# The hold buffers are legalized and their nets routed. The router's settings
# are not saved with its segments, so the iteration limit, -allow_congestion
# and the resistance-aware mode are given again.
legalize [row_areas]
global_connect
global_route -end_incremental -congestion_iterations 12 -allow_congestion -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file [file join $build/reports groute_congestion_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing
report_corners "Global route, repaired"
stage_done legalize

set timing [file join $build/reports groute_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_db $build/groute.odb
