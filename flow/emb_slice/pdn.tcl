source flow/common/liberty.tcl
set build $::env(EMB_BUILD)
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 and M6 straps. The M6 straps are the slice's supply pins, which
# the top joins from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The fakeram supply pins are M4 bars across the macro, reached from the M5 straps above it.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# TOP ROUTING ON M6
# Over the slice the top has M7 and, between the slice's supply straps, M6: the slice's own wires use M6
# only over the macro corner, where they must cross the fakerams, whose blockages reach M4. The rest of
# M6 is blocked for the slice's router after the grid is built, so the straps stay. The top takes its
# west lanes and the ports that meet in the corner gaps over the slices on M6 and M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macro_right 0
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_right [expr {max($macro_right, [[$inst getBBox] xMax])}]
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set m6_margin [expr {round(8.64 * $dbu)}]
set m6 [[$block getTech] findLayer M6]
odb::dbObstruction_create $block $m6 [expr {$macro_right + $m6_margin}] [$die yMin] [$die xMax] [$die yMax]
odb::dbObstruction_create $block $m6 [$die xMin] [expr {$macro_top + $m6_margin}] [expr {$macro_right + $m6_margin}] [$die yMax]

# PINS
# Ports sit on the two edges that face the top's island, one group an interface, spread from the
# north-east corner over most of each edge with a pin every sixth track. Two slices meet at each
# corner of the island, and at two of the corners their crossbar fields face each other across one
# channel, so fields packed within 50 um of the corner (about ten pins a micron) overflowed the top's
# global route there. Each group gets its own stretch. The crossbar and the request offers, which
# feed the top's longest paths, are nearest the corner. The pins are placed after the grid, so that
# the pin placer keeps them off the M5 straps.
set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
set die_height [expr {[[$block getDieArea] yMax] / 1000.0}]
set_io_pin_constraint -pin_names [get_ports clk] -region "right:[expr {$die_height - 2.5}]-[expr {$die_height - 1.5}]"

# Stretches in microns from the corner: group, first, last
set east_stretches {
  {xbar_out_*                               3.0  53.0}
  {xbar_in_*                               53.0 100.0}
  {cfg_*                                  100.0 125.0}
  {bist_*                                 125.0 133.0}
  {{scan_* test_mode rst_n slice_id*}     133.0 143.0}
}
foreach stretch $east_stretches {
  lassign $stretch ports first last
  set_io_pin_constraint -pin_names [get_ports $ports] \
    -region "right:[expr {$die_height - $last}]-[expr {$die_height - $first}]"
}
set north_stretches {
  {request_*    1.5  28.0}
  {lookup_*    28.0  51.0}
  {pooled_*    51.0  87.0}
  {row_*       87.0 145.0}
}
foreach stretch $north_stretches {
  lassign $stretch ports first last
  set_io_pin_constraint -pin_names [get_ports $ports] \
    -region "top:[expr {$die_width - $last}]-[expr {$die_width - $first}]"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 6 -min_distance_in_tracks \
  -group_pins [get_ports lookup_*] \
  -group_pins [get_ports pooled_*] \
  -group_pins [get_ports request_*] \
  -group_pins [get_ports row_*] \
  -group_pins [get_ports xbar_out_*] \
  -group_pins [get_ports xbar_in_*] \
  -group_pins [get_ports cfg_*] \
  -group_pins [get_ports bist_*] \
  -group_pins [get_ports {scan_* test_mode rst_n slice_id*}]

write_db $build/pdn.odb
