source flow/emb_slice/corners.tcl
source flow/emb_slice/procs.tcl
set build $::env(EMB_BUILD)
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/emb_slice/func.sdc
source flow/common/rc.tcl

free_test_ports

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
# The router stops on any overflow that it can't clear, which ends the stage.
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "Global route, before repair"

# REPAIR
# The setup margin is for legalization, which cost 11 ps of a repair without one. Slew and
# capacitance are repaired to 80% of their limits because the detailed route lengthens wires
# beyond the global route's estimate (run 016 left three pins up to 3% over after routing), and
# the routed database can't take a buffer without losing access to neighbouring pins.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_buffer_removal
repair_design -slew_margin 20 -cap_margin 20
global_connect

# Moved and added cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners "Global route, repaired"
report_cell_share

write_db $build/global_route.odb
