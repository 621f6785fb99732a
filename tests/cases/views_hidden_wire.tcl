# A copy of the placed slice with one signal wire on M6 near its port
# corner, where the slice leaves M6 to the top. With FAULT_KIND=unblocked
# the M6 blockages are removed instead.
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[$block getTech] findLayer M6]

if {$::env(FAULT_KIND) eq "unblocked"} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
} else {
  set net ""
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL"} {
      set net $candidate
      break
    }
  }
  set y [expr {[$die yMax] - 20 * $dbu + 16}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m6 ROUTED
  $encoder addPoint [expr {[$die xMax] - 30 * $dbu}] $y
  $encoder addPoint [expr {[$die xMax] - 20 * $dbu}] $y
  $encoder end
  puts "[$net getName] given an M6 wire at y [expr {$y / double($dbu)}] um"
}

write_db $::env(FAULT_RESULT_DB)
