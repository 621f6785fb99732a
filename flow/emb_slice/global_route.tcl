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

# SCAN ENABLE
# Scan-enable wires grew up to 27% from this estimate to the extracted route, where the slew ECO
# can't buffer them because their flops' SE pins then lose access (run record 020). Their nets
# alone are repaired again here to 65% of the limits, while every other net is held.
proc scan_enable_report {title} {
  set worst 0.0
  set count 0
  foreach pin [get_pins -hierarchical */SE] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 240.0} {
      incr count
    }
  }
  puts [format "%s: scan-enable pins [llength [get_pins -hierarchical */SE]], worst slew %.1f ps, over 240 ps %d" $title $worst $count]
}
scan_enable_report "Scan enable, before its repair"
set enable_nets [get_nets -of_objects [get_pins -hierarchical */SE]]
set_dont_touch [get_nets *]
unset_dont_touch $enable_nets
repair_design -slew_margin 35 -cap_margin 35
unset_dont_touch [get_nets *]
scan_enable_report "Scan enable, after its repair"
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
