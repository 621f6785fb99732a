source flow/common/liberty.tcl
source flow/common/scan.tcl
set build $::env(EMB_BUILD)
read_db $build/global_place.odb
read_sdc constraints/emb_slice/func.sdc
source flow/common/rc.tcl

# ROUTING LAYERS
# The slice routes on M2 to M6 only. M7 belongs to the top, which crosses the slice on it.
set_routing_layers -signal M2-M6 -clock M2-M6

# SCAN
set scan_flops [swap_scan_flops scan_en]
puts "Scan flops: [llength $scan_flops]"
stitch_scan_chains $scan_flops 8 scan_in scan_out DLLx1_ASAP7_75t_$kit_tag
global_connect
write_db $build/place_scan.odb

# PORT BUFFERS
# buffer_ports skips inputs held by case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$kit_tag
foreach port {scan_en test_mode} {
  if {[llength [get_pins -quiet -of_objects [get_nets $port]]]} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_$kit_tag -buffer_name ${port}_port_buffer
  }
}
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
# Buffer removal stays off, so that the port buffers stay in place.
repair_timing -setup -repair_tns 50 -skip_buffer_removal
global_connect
write_db $build/place_repair.odb

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/place.odb
