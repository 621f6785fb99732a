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
# Every port sits within 50 um of the north-east corner, on the two edges that face the top's island,
# one group an interface. They are placed after the grid, so that the pin placer keeps them off the
# M5 straps.
set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
set die_height [expr {[[$block getDieArea] yMax] / 1000.0}]
set span 50.0
set_io_pin_constraint -pin_names [get_ports clk] -region "right:[expr {$die_height - 2.5}]-[expr {$die_height - 1.5}]"
set_io_pin_constraint -pin_names [get_ports {lookup_* pooled_* request_* row_*}] \
  -region "top:[expr {$die_width - $span}]-[expr {$die_width - 1.5}]"
set_io_pin_constraint -pin_names [get_ports {xbar_* cfg_* bist_* scan_* test_mode rst_n slice_id*}] \
  -region "right:[expr {$die_height - $span}]-[expr {$die_height - 3.0}]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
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
