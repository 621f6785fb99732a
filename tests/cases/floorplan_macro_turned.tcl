# A copy of the placed slice with one fakeram mirrored in place about its
# vertical axis, so that its pin edge turns to the opposite side.
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  error "no macro in $::env(FAULT_SOURCE_DB)"
}
set inst [$block findInst [lindex [lsort $macros] 0]]
set orient [dict get {R0 MY MY R0 R180 MX MX R180} [$inst getOrient]]
set box [$inst getBBox]
set corner [list [$box xMin] [$box yMin]]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $orient
$inst setLocation {*}$corner
$inst setPlacementStatus $status
puts "[$inst getName] turned to $orient at [lmap value $corner {expr {$value / 1000.0}}]"

write_db $::env(FAULT_RESULT_DB)
