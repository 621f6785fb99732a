# A copy of the placed slice with lookup_valid moved from the north edge to
# the middle of the east edge, on M4.
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm lookup_valid]
if {$bterm eq "NULL"} {
  error "no lookup_valid port in $::env(FAULT_SOURCE_DB)"
}
set bpin [lindex [$bterm getBPins] 0]
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
set m4 [[$block getTech] findLayer M4]
set depth [expr {[$m4 getWidth] * 4}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $m4 [expr {[$die xMax] - $depth}] [expr {$y - [$m4 getWidth] / 2}] [$die xMax] [expr {$y + [$m4 getWidth] / 2}]
puts "lookup_valid moved to the east edge at y [expr {$y / 1000.0}]"

write_db $::env(FAULT_RESULT_DB)
