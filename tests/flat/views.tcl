set database $::env(FLAT_DB)
set netlist $::env(FLAT_NETLIST)
set parasitics $::env(FLAT_SPEF)
source flow/common/liberty.tcl
read_db $database
source flow/common/rc.tcl
file mkdir [file dirname $netlist]

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

# PARASITICS
# A routed database is extracted with the kit's rules. An earlier one gets estimates from its route
# guides, or from placement when it has none, and the log says which.
set block [ord::get_db_block]
set wires 0
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr wires }
  if {[llength [$net getGuides]]} { incr guides }
}
if {$wires} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $parasitics
  set source "extracted from $wires routed nets"
} elseif {$guides} {
  estimate_parasitics -global_routing -spef_file $parasitics
  set source "estimated from the route guides of $guides nets"
} else {
  estimate_parasitics -placement -spef_file $parasitics
  set source "estimated from placement"
}
puts "VIEWS [file tail $database]: netlist and parasitics $source"
