source flow/scaup_emb/corners.tcl
source flow/scaup_emb/procs.tcl
set build $::env(TOP_BUILD)
read_db $build/route.odb

# FILL
# The placer matches each gap's neighbours by threshold flavour, so every
# flavour in use gives its fillers.
set fill_masters {}
foreach vt $kit_vts {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# PORT NAMES
# Synthesis names a constant net after the first port that it drives. The
# scan stage moves that port (scan_out[0]) to its chain and leaves the net,
# still under the port's name, on the slices' slice_id pins. In Verilog the
# net and the port would then be one wire with two drivers, so the net is
# renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set name [string map {[ _ ] {}} [$net getName]]_internal
    puts "net [$net getName] does not reach its namesake port: renamed $name"
    $net rename $name
  }
}

# DATABASE, DEF AND NETLIST
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# FINAL TIMING
set ::clock_tree_built 1
read_sdc constraints/scaup_emb/func.sdc
report_corners "Routed, extracted, func"
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1
