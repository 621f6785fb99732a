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
# Ports sit on the two edges that face the top's island, one group an interface. Two slices meet at
# each corner of the island, and at two of the corners their east edges face each other across one
# channel, so the east edge's 428 pins, packed within 50 um of the corner (about ten a micron),
# overflowed the top's global route there. They now stand every sixth M4 track, each group in its own
# stretch counted from the corner, the crossbar nearest it. The north edge stays packed near the
# corner, since most slices' north edges lead away from the island into the channels.
set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
set die_height [expr {[[$block getDieArea] yMax] / 1000.0}]
set m4_offset 0.012
set m4_pitch 0.048

# East stretches in um from the corner: ports, first, last
set east_stretches {
  {xbar_out_*                               3.0  53.0}
  {xbar_in_*                               53.0 100.0}
  {cfg_*                                  100.0 125.0}
  {bist_*                                 125.0 133.0}
  {{scan_* test_mode rst_n slice_id*}     133.0 143.0}
}
foreach stretch $east_stretches {
  lassign $stretch patterns first last
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set track [expr {int(floor(($die_height - $first - $m4_offset) / $m4_pitch))}]
  foreach name [lsort -dictionary $names] {
    set y [expr {$m4_offset + $track * $m4_pitch}]
    if {$y < $die_height - $last} {
      error "the ports $patterns do not fit between $first and $last um from the corner"
    }
    place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.042}] $y] -pin_size {0.084 0.024}
    incr track -6
  }
}

# North stretches in um from the corner, placed by the pin placer every second M5 track off the
# M5 straps. The request offers, which feed the top's request arbiter, come first.
set north_stretches {
  {request_*    1.5  13.0}
  {pooled_*    13.0  28.0}
  {row_*       28.0  52.0}
  {lookup_*    52.0  64.0}
}
foreach stretch $north_stretches {
  lassign $stretch ports first last
  set_io_pin_constraint -pin_names [get_ports $ports] \
    -region "top:[expr {$die_width - $last}]-[expr {$die_width - $first}]"
}
set_io_pin_constraint -pin_names [get_ports clk] -region "right:[expr {$die_height - 2.5}]-[expr {$die_height - 1.5}]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -group_pins [get_ports lookup_*] \
  -group_pins [get_ports pooled_*] \
  -group_pins [get_ports request_*] \
  -group_pins [get_ports row_*]

write_db $build/pdn.odb
