# A copy of the placed top with one standard cell moved into the vertical
# channel between the west and the middle slice columns, at mid height.
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

set west_right 0
set middle_left [[$block getDieArea] xMax]
set centre_x [expr {[[$block getDieArea] xMax] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] < $centre_x} {
      set west_right [expr {max($west_right, [$box xMax])}]
    } elseif {[$box xMin] < $centre_x && [$box xMax] > $centre_x} {
      set middle_left [expr {min($middle_left, [$box xMin])}]
    }
  }
}
if {$middle_left <= $west_right} {
  error "no channel between the west and middle columns"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    set y [expr {[[$block getDieArea] yMax] / 2}]
    $inst setLocation $west_right $y
    puts "[$inst getName] moved to [expr {$west_right / 1000.0}] [expr {$y / 1000.0}] um"
    break
  }
}

write_db $::env(FAULT_RESULT_DB)
