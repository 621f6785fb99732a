source flow/common/liberty.tcl
read_liberty $::env(SLICE_LIB)
set build $::env(TOP_BUILD)
read_db $build/pdn.odb
read_sdc constraints/scaup_emb/func.sdc
source flow/common/rc.tcl
source flow/scaup_emb/procs.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set stage_clock [clock seconds]

set areas [row_areas]
puts "[llength $areas] row areas"

# PORT REGISTERS
# The lookup port and the pooled port queue of each west lane sit in the west
# edge channel beside the lane's pins, and the returned-row and shard-credit registers in
# the east edge channel beside theirs, because the pin budgets leave no time
# to cross a slice column. They stand a free register width apart for the
# muxes in front of them, and are held while the rest is placed around them.
set slice_boxes [slice_boxes]
set west_channel_right [west_channel_edge]
set east_channel_left [east_channel_edge]

proc pin_heights {pattern} {
  set heights {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return $heights
}

# Pin heights of one lane's buses: each bus is eight lanes wide.
proc lane_pin_heights {prefix lane} {
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $prefix* $name] && [regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      dict lappend buses $bus [list $index $bterm]
    }
  }
  set heights {}
  dict for {bus bits} $buses {
    set width [expr {[llength $bits] / 8}]
    foreach bit $bits {
      lassign $bit index bterm
      if {$width > 0 && $index / $width == $lane} {
        set box [$bterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return $heights
}

# Lanes in their pin order along the west edge, south to north
proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}
set lane_order {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lane_order [list $lane [mean [concat [lane_pin_heights lookup_ $lane] [lane_pin_heights pooled_ $lane]]]]
}
set lane_order [lmap entry [lsort -real -index 1 $lane_order] {lindex $entry 0}]
puts "west lanes south to north: $lane_order"

# Two lanes share each pin group. Their queues take the lower and the upper
# half of a band 96 um tall around the group, moved inside the core at the
# die's corners. The edge pairs' wires rise or fall along the channel to the
# free M6 beside the inner channels, so the inner pairs' bands stand 24 um
# toward the die's middle from their groups. Centred on the groups, the
# inner lanes' queues and the edge pairs' wires met in the same 30 um of
# channel, which overflowed 1,800 times on its vertical layers at global
# route (run record 025).
set bands {}
set pair_height [expr {96 * $dbu}]
set inner_shift [expr {24 * $dbu}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_lanes [lrange $lane_order [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set heights {}
  foreach lane $pair_lanes {
    lappend heights {*}[lane_pin_heights lookup_ $lane] {*}[lane_pin_heights pooled_ $lane]
  }
  set centre [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
  set centre [expr {$centre + [lindex {0 1 -1 0} $pair] * $inner_shift}]
  set bottom [expr {min(max($centre - $pair_height / 2, [$core yMin]), [$core yMax] - $pair_height)}]
  foreach lane $pair_lanes half {0 1} {
    set low [expr {$bottom + $half * $pair_height / 2}]
    set rect [list [$core xMin] $low $west_channel_right [expr {$low + $pair_height / 2}]]
    lappend bands [list "g_lane\[$lane\].u_pooled_port" $rect]
    lappend bands [list "g_lane\[$lane\].u_lookup_port" $rect]
  }
}
set east_margin [expr {10 * $dbu}]
foreach {prefixes pattern} {{u_row_distributor.port_} row_* {u_request_arbiter/credit_q} request_credit*} {
  set heights [pin_heights $pattern]
  set band [list $east_channel_left [expr {max([tcl::mathfunc::min {*}$heights] - $east_margin, [$core yMin])}] \
    [$core xMax] [expr {min([tcl::mathfunc::max {*}$heights] + $east_margin, [$core yMax])}]]
  foreach prefix $prefixes {
    lappend bands [list $prefix $band]
  }
}

# Rows that start and end within a few microns of the band, since the slices
# of one column need not share an edge
proc band_rows {rect} {
  lassign $rect left bottom right top
  set slack [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $left - $slack && [$box xMax] <= $right + $slack && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      lappend rows $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
}

# Free spans of a row between its taps and end caps
proc row_gaps {row fixed} {
  set box [$row getBBox]
  set cursor [$box xMin]
  set gaps {}
  foreach cell [lsort -integer -index 0 [dict get $fixed [$box yMin]]] {
    lassign $cell left right
    if {$right <= [$box xMin] || $left >= [$box xMax]} {
      continue
    }
    if {$left > $cursor} {
      lappend gaps [list $cursor $left]
    }
    set cursor [expr {max($cursor, $right)}]
  }
  if {[$box xMax] > $cursor} {
    lappend gaps [list $cursor [$box xMax]]
  }
  return $gaps
}

# Synthesis keeps each west lane as a module, so its gates carry the lane's
# name too. Only the registers are placed here, the gates are kept to the
# band below.
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach band $bands {
    if {[string first [lindex $band 0] $name] == 0} {
      if {[[$inst getMaster] isSequential]} {
        dict lappend members [lindex $band 1] [list $name $inst]
      }
      break
    }
  }
}

# Height of the pin that a port register's bit leaves by. Registers of no
# pin bit sort by the lane's ready pin.
proc register_pin_height {name} {
  set block [ord::get_db_block]
  if {[regexp {g_lane\[([0-9]+)\]\.u_lookup_port/(.*)$} $name -> lane register]} {
    set pin lookup_valid\[$lane\]
    if {[regexp {^in_(row|tag|kind)\[([0-9]+)\]} $register -> field bit]} {
      set width [dict get {row 32 tag 16 kind 2} $field]
      set pin lookup_$field\[[expr {$lane * $width + $bit}]\]
    } elseif {[regexp {^lookup_(ready|credit)} $register -> field]} {
      set pin lookup_$field\[$lane\]
    }
    set box [[$block findBTerm $pin] getBBox]
    return [expr {double([$box yMin] + [$box yMax]) / 2}]
  }
  if {![regexp {g_lane\[([0-9]+)\]\.u_pooled_port/(.*)$} $name -> lane register]} {
    return 0.0
  }
  set pin pooled_ready\[$lane\]
  if {[regexp {^(pooled_|second_|third_|fourth_)?(data|tag)\[([0-9]+)\]} $register -> - field bit]} {
    set width [expr {$field eq "data" ? 64 : 16}]
    set pin pooled_$field\[[expr {$lane * $width + $bit}]\]
  } elseif {[regexp {^(pooled_|second_|third_|fourth_|head_)(last|status)} $register -> - field]} {
    set pin [expr {$field eq "last" ? "pooled_last\[$lane\]" : "pooled_kind\[[expr {2 * $lane}]\]"}]
  } elseif {[regexp {^pooled_valid} $register]} {
    set pin pooled_valid\[$lane\]
  }
  set box [[$block findBTerm $pin] getBBox]
  return [expr {double([$box yMin] + [$box yMax]) / 2}]
}

set taps {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set port_registers {}
dict for {rect entries} $members {
  set rows [band_rows $rect]
  set fixed {}
  foreach row $rows {
    set y [[$row getBBox] yMin]
    dict set fixed $y [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
  }
  set slots {}
  foreach row $rows {
    foreach gap [row_gaps $row $fixed] {
      lassign $gap left right
      lappend slots [list $row $left $right]
    }
  }
  # A queue's three entries of one bit stand side by side, in the order of
  # their pins, so that the wires between them stay short. In name order the
  # head, second and third entries took thirds of the band, and every bit's
  # wires ran the band's height in the 12 um channel.
  set entries [lsort -real -index 2 [lmap entry $entries {list {*}$entry [register_pin_height [lindex $entry 0]]}]]
  set width [tcl::mathfunc::max {*}[lmap entry $entries {[[lindex $entry 1] getMaster] getWidth}]]
  set per_slot [lmap slot $slots {expr {([lindex $slot 2] - [lindex $slot 1] + $width) / (2 * $width)}}]
  set capacity [expr [join [concat 0 $per_slot] +]]
  if {$capacity < [llength $entries]} {
    error "[llength $entries] port registers need more than the $capacity places in band [lmap v $rect {um $v}]"
  }
  # The registers take every second or third slot in the middle of the
  # band, so that the gates in front of them find room beside them. Packed
  # into 48 um for two lanes, the queues and their gates filled 97% of the
  # rows and the band could not be routed. Spread over the whole band,
  # repair strung the enable buffers into a chain of eight.
  set total [llength $entries]
  set needed 0
  set filled 0
  foreach count $per_slot {
    if {$filled >= $total} {
      break
    }
    incr filled $count
    incr needed
  }
  set stride [expr {max(1, min(3, [llength $slots] / $needed))}]
  for {} {$stride >= 1} {incr stride -1} {
    set first [expr {max(0, ([llength $slots] - ($needed - 1) * $stride - 1) / 2)}]
    set chosen {}
    set room 0
    for {set index $first} {$index < [llength $slots]} {incr index $stride} {
      lappend chosen $index
      incr room [lindex $per_slot $index]
    }
    if {$room >= $total} {
      break
    }
  }
  set placed 0
  foreach index $chosen {
    lassign [lindex $slots $index] row left right
    set count [lindex $per_slot $index]
    set y [[$row getBBox] yMin]
    for {set k 0} {$k < $count && $placed < $total} {incr k} {
      set inst [lindex $entries $placed 1]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$left + $k * 2 * $width}] $y
      $inst setPlacementStatus FIRM
      lappend port_registers $inst
      incr placed
    }
  }
  puts "$placed port registers ([lindex $entries 0 0] ...) in band [lmap v $rect {um $v}]"
}
stage_done port_registers

# AREAS OF THE LANES AND THE ISLAND
# The rest of each west lane stays in a band of a strip along the island's
# west edge, where the lane's wires come out of the horizontal channels.
# The bands follow the lanes' pin order from south to north and hold equal
# row area, since the keep-out takes half the row
# length from the middle two. Every other register of the top but the port
# registers stays in the island, between the slices' port corners, so that
# no register is drawn out toward one lane or one slice and leaves the
# others a crossing there and back. Held east of the strip, the arbiter's
# registers left its gates spread over the island, 390 ps over the cycle.
# The placer's fence regions are not reliable in this version (GPL-0304 with
# a region per lane), so the cells are placed freely and then each one left
# outside its area is moved into the nearest part of the area's rows,
# which the keep-out splits beside it. The cells pulled across one side of
# a part go in by their rank in distance, the farthest to the part's middle,
# so that they fill the part evenly. Moved to the edge alone, they filled
# the strip's east edge to 99%. Moved in by a quarter of the distance, up to
# 16 um, they stood in one wall 16 um inside it, and the cells of lanes 2
# and 3 bound for the keep-out piled along its north and south faces
# (run record 019, design review Q14 and Q15).
proc area_parts {rect} {
  lassign $rect left bottom right top
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_left [expr {max([$box xMin], $left)}]
    set row_right [expr {min([$box xMax], $right)}]
    if {$row_right > $row_left && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      dict lappend spans [list $row_left $row_right] [list [$box yMin] [$box yMax]]
    }
  }
  set parts {}
  dict for {span heights} $spans {
    lassign $span part_left part_right
    set part_bottom ""
    foreach height [lsort -integer -index 0 $heights] {
      lassign $height low high
      if {$part_bottom ne "" && $low <= $part_top} {
        set part_top [expr {max($part_top, $high)}]
        continue
      }
      if {$part_bottom ne ""} {
        lappend parts [list $part_left $part_bottom $part_right $part_top]
      }
      set part_bottom $low
      set part_top $high
    }
    lappend parts [list $part_left $part_bottom $part_right $part_top]
  }

  # A part under 4 um tall, where a band ends a few rows past the keep-out,
  # would take every cell from its side into those rows.
  set tall {}
  foreach part $parts {
    if {[lindex $part 3] - [lindex $part 1] >= 4 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      lappend tall $part
    }
  }
  return [expr {[llength $tall] ? $tall : $parts}]
}

proc pull_into {rect insts} {
  set parts [area_parts $rect]

  # Each part takes the area's cells up to half its row area. The cells of
  # lanes 2 and 3 come from the east corners, and all into the nearest
  # part they filled the rows east of the keep-out and left those west of
  # it nearly empty (run record 019).
  set room {}
  foreach part $parts {
    lassign $part left bottom right top
    dict set room $part [expr {double($right - $left) * ($top - $bottom) / 2}]
  }
  set outside {}
  foreach inst $insts {
    set box [$inst getBBox]
    set choices {}
    foreach part $parts {
      lassign $part left bottom right top
      set near_x [expr {min(max([$box xMin], $left), $right - [$box getDX])}]
      set near_y [expr {min(max([$box yMin], $bottom), $top - [$box getDY])}]
      lappend choices [list [expr {abs($near_x - [$box xMin]) + abs($near_y - [$box yMin])}] $part $near_x $near_y]
    }
    set choices [lsort -integer -index 0 $choices]
    if {[lindex $choices 0 0] == 0} {
      set part [lindex $choices 0 1]
      dict set room $part [expr {[dict get $room $part] - double([$box getDX]) * [$box getDY]}]
    } else {
      lappend outside [list [lindex $choices 0 0] $inst $choices]
    }
  }

  # Each move is: instance, part, axis, side, distance
  set moves {}
  set targets {}
  foreach entry [lsort -integer -index 0 $outside] {
    lassign $entry - inst choices
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set best [lindex $choices 0]
    foreach choice $choices {
      if {[dict get $room [lindex $choice 1]] >= $area} {
        set best $choice
        break
      }
    }
    lassign $best distance part near_x near_y
    dict set room $part [expr {[dict get $room $part] - $area}]
    dict set targets $inst [list $near_x $near_y]
    if {$near_x != $x} {
      lappend moves [list $inst $part x [expr {$near_x > $x ? 1 : -1}] [expr {abs($near_x - $x)}]]
    }
    if {$near_y != $y} {
      lappend moves [list $inst $part y [expr {$near_y > $y ? 1 : -1}] [expr {abs($near_y - $y)}]]
    }
  }

  # Depth by rank, for each part, axis and side
  set groups {}
  foreach move $moves {
    lassign $move inst part axis side distance
    dict lappend groups [list $part $axis $side] [list $inst $distance]
  }
  dict for {key entries} $groups {
    lassign $key part axis side
    lassign $part left bottom right top
    set half [expr {$axis eq "x" ? ($right - $left) / 2 : ($top - $bottom) / 2}]
    set count [llength $entries]
    set rank 0
    foreach entry [lsort -integer -index 1 $entries] {
      set inst [lindex $entry 0]
      incr rank
      set depth [expr {$half * $rank / $count}]
      lassign [dict get $targets $inst] near_x near_y
      if {$axis eq "x"} {
        set near_x [expr {$near_x + $side * $depth}]
      } else {
        set near_y [expr {$near_y + $side * $depth}]
      }
      dict set targets $inst [list $near_x $near_y]
    }
  }
  dict for {inst target} $targets {
    $inst setLocation {*}$target
  }
  return [dict size $targets]
}

lassign [island_rect] island_left island_bottom island_right island_top

# The strip starts at the island's rows, east of the blocked channel, and
# leaves their first and last 16 um to the wires of the slices whose port
# corners meet there. Stopped 5 um short of the north edge, the north-west
# corner overflowed 7,328 instead of 13,253 after 12 global-route
# iterations, and the south-west corner rose to 15,895 as the bands moved
# south (run record 018).
set island_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $island_left && [$box xMax] <= $island_right && [$box yMin] >= $island_bottom && [$box yMax] <= $island_top} {
    lappend island_rows $box
  }
}
set strip_left [tcl::mathfunc::min {*}[lmap box $island_rows {$box xMin}]]
set strip_right [expr {$strip_left + 80 * $dbu}]
set strip_bottom [expr {[tcl::mathfunc::min {*}[lmap box $island_rows {$box yMin}]] + 16 * $dbu}]
set strip_top [expr {[tcl::mathfunc::max {*}[lmap box $island_rows {$box yMax}]] - 16 * $dbu}]

# Row length in the strip, by row
set strip_rows {}
foreach box $island_rows {
  set overlap [expr {min([$box xMax], $strip_right) - max([$box xMin], $strip_left)}]
  if {$overlap > 0 && [$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
    dict incr strip_rows [$box yMin] $overlap
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_total [expr [join [concat 0 [dict values $strip_rows]] +]]
set position 0
set sum 0
set band_bottom [tcl::mathfunc::min {*}[dict keys $strip_rows]]
foreach y [lsort -integer [dict keys $strip_rows]] {
  incr sum [dict get $strip_rows $y]
  set row_top [expr {$y + $row_height}]
  if {$position < 7 && $sum >= ($position + 1) * $strip_total / 8} {
    set lane [lindex $lane_order $position]
    lappend bands [list "g_lane\[$lane\].u_west_port" [list $strip_left $band_bottom $strip_right $row_top]]
    puts "lane $lane strip band [um $band_bottom] to [um $row_top] um"
    set band_bottom $row_top
    incr position
  }
}
set lane [lindex $lane_order 7]
lappend bands [list "g_lane\[$lane\].u_west_port" [list $strip_left $band_bottom $strip_right $row_top]]
puts "lane $lane strip band [um $band_bottom] to [um $row_top] um"
set island_rect [list $island_left $island_bottom $island_right $island_top]

# The returned rows' corner registers for the west corners stay in the
# strip, each in the half of it next to its corner. Left to the placer, a
# register for both west corners spread along the island's middle, 20 to
# 200 um east of the strip, and one gate drove four slices' pins across the
# whole island (-766.7 ps after the global route, run record 023).
set island_middle [expr {($island_bottom + $island_top) / 2}]
lappend bands [list "u_row_distributor.south_west_" [list $strip_left $island_bottom $strip_right $island_middle]]
lappend bands [list "u_row_distributor.north_west_" [list $strip_left $island_middle $strip_right $island_top]]

# The east corners' registers likewise stay in the island's east 40 um. Left
# free, the north-east register stood 100 um west of its corner on the branch
# of the port register's net toward the north-west corner (-207.4 ps before
# repair, run record 029).
set east_left [expr {$island_right - 40 * $dbu}]
lappend bands [list "u_row_distributor.south_east_" [list $east_left $island_bottom $island_right $island_middle]]
lappend bands [list "u_row_distributor.north_east_" [list $east_left $island_middle $island_right $island_top]]

# The request arbiter picks one of eight offers from the island's four
# corners and registers it for the east pins. Left to the placer, its pick
# logic went to the north-east corner and its data muxes to the slices'
# corners, and one path crossed the island three times (-319 ps). Its cells
# are kept to a 40 um square at mid height whose east side is the east end
# of the island's rows. From there the request outputs cross the E slice to
# their pins, where no repeater can stand (design review Q16).
set arbiter_x [expr {[tcl::mathfunc::max {*}[lmap box $island_rows {$box xMax}]] - 20 * $dbu}]
set arbiter_y [expr {($island_bottom + $island_top) / 2}]
set arbiter_half [expr {20 * $dbu}]
lappend bands [list "u_request_arbiter" [list [expr {$arbiter_x - $arbiter_half}] [expr {$arbiter_y - $arbiter_half}] \
  [expr {$arbiter_x + $arbiter_half}] [expr {$arbiter_y + $arbiter_half}]]]

# Cells kept to an area: each lane's cells to its band, and the island's
# registers to the island. Taken by name each time, since the scan swap
# replaces the registers.
proc feeds_port_register {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] getPlacementStatus] eq "FIRM" && [[[$load getInst] getMaster] isSequential]} {
        return 1
      }
    }
  }
  return 0
}

proc area_members {bands island_rect} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[string match g_lane* $name] || [string match u_request_arbiter* $name] || [string match u_row_distributor.*_west_* $name] || [string match u_row_distributor.*_east_* $name]} {
      # The unit's own gates only: repair buffers in it drive out of it, and
      # a gate in front of a port register stays beside that register.
      if {![regexp {/_[0-9]+_$} $name] && ![$master isSequential]} {
        continue
      }
      if {![$master isSequential] && [feeds_port_register $inst]} {
        continue
      }
      foreach band $bands {
        if {[string first [lindex $band 0] $name] == 0} {
          dict lappend members [lindex $band 1] $inst
          break
        }
      }
    } elseif {[$master isSequential] && ![string match scan_* $name]} {
      dict lappend members $island_rect $inst
    }
  }
  return $members
}

proc pull_members {bands island_rect} {
  set pulled 0
  dict for {rect insts} [area_members $bands $island_rect] {
    incr pulled [pull_into $rect $insts]
  }
  puts "$pulled cells moved into their lane band or the island"
}

# GLOBAL PLACEMENT
# The slices and port registers are fixed. The bin grid is set, because the
# placer otherwise picks a million bins for the small cells and runs five
# times longer.
global_placement -density 0.6 -pad_left 1 -pad_right 1 -bin_grid_count 512
pull_members $bands $island_rect

# RESET SYNCHRONIZER
# The core reset's synchronizer and the test bypass gates behind it stand
# beside the gate that drives the lanes' reset copies, so that the rst_n
# pin, the synchronizer and that gate lie on one way to the copies in the
# strip and at the west edge. The placer put the bypass gates beside the
# rst_n pin, 160 um south of the synchronizer, and the far pooled ports'
# copies missed setup by 193 ps. The gates are followed from the
# synchronizer's output while each net has one load. The driver of the
# copies is the load of the last one whose own net has the most loads.
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_reset_ctrl.u_rst_sync.* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
set reset_output [lsearch -inline -glob [lmap inst $reset_cells {$inst getName}] *.q*]
set driver [$block findInst $reset_output]
set fanout_loads {}
while {$driver ne "NULL"} {
  set next "NULL"
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      set next [[lindex $loads 0] getInst]
      lappend reset_cells $next
    } else {
      set fanout_loads $loads
    }
  }
  set driver $next
}
set copies_driver "NULL"
set most 0
foreach load $fanout_loads {
  foreach iterm [[$load getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > $most} {
      set most [llength [[$iterm getNet] getITerms]]
      set copies_driver [$load getInst]
    }
  }
}
if {$copies_driver eq "NULL"} {
  error "no driver of the lanes' reset copies behind the reset synchronizer"
}
lassign [$copies_driver getLocation] reset_x reset_y
foreach inst $reset_cells {
  $inst setLocation $reset_x $reset_y
}
puts "reset synchronizer and [expr {[llength $reset_cells] - 2}] gates moved beside [$copies_driver getName] ($most pins) at [um $reset_x] [um $reset_y] um"

stage_done global_placement

write_db $build/global_place.odb
stage_done global_placement_saved

# SCAN
# The top's own flops, the TAP's aside, form chains 8 to 11 in placement
# order, and the slices' chains are joined into unit chains 0 to 7.
source flow/scaup_emb/scan.tcl
set tap_flops {}
foreach cell [all_registers -clock tck -cells] {
  dict set tap_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops [swap_top_scan_flops scan_en $tap_flops]
puts "Scan flops: [llength $scan_flops], TAP flops kept out: [dict size $tap_flops]"
stitch_top_chains $scan_flops 8 4 DLLx1_ASAP7_75t_$kit_tag $west_channel_right $east_channel_left

set ring {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emb_slice" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    lappend ring [list $index $inst]
  }
}
set ring [lmap entry [lsort -integer -index 0 $ring] {lindex $entry 1}]
stitch_unit_chains $ring DLLx1_ASAP7_75t_$kit_tag
global_connect
stage_done scan

# PORT BUFFERS
# After the chains, so that the scan ports get theirs too. buffer_ports
# skips inputs held by case analysis, so scan_en and test_mode get theirs by
# hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$kit_tag
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_$kit_tag -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
global_connect

# TIE CELLS
# Synthesis leaves one tie cell for all the constants of a module. The TAP's
# 190 asynchronous set pins hung on one TIEHI, with 4.8 ns of slew on the
# routed top. Every load gets a tie cell of its own beside it.
foreach {cell port} [list TIEHIx1_ASAP7_75t_$kit_tag H TIELOx1_ASAP7_75t_$kit_tag L] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# DESIGN REPAIR
# No top wire of one net crosses more than a slice or a blocked channel,
# about 220 um, where no buffer can stand. Repair's wire-length limit sits
# just above that, so that it buffers such nets at their ends and not over
# the slice, where the legalizer would only push the buffers aside. The
# second pass mends what the first legalization moved.
set max_wire 250
free_test_ports
estimate_parasitics -placement
repair_design -max_wire_length $max_wire
stage_done repair_design
legalize $areas
estimate_parasitics -placement
repair_design -max_wire_length $max_wire
stage_done repair_design
legalize $areas
# The port registers, held until now, are free for the last legalization.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
stage_done legalize

# TIMING REPAIR
# Repair keeps every buffer, so that the port buffers stay.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
stage_done repair_timing
legalize $areas
optimize_mirroring
check_placement -verbose
stage_done legalize

# TIMING AT SS, FUNC
# Groups by interface, for the report only
group_path -name west_in -from [get_ports -filter "direction == input" {lookup_* pooled_*}]
group_path -name west_out -to [get_ports -filter "direction == output" {lookup_* pooled_*}]
group_path -name east_in -from [get_ports -filter "direction == input" {request_* row_*}]
group_path -name east_out -to [get_ports -filter "direction == output" {request_*}]

estimate_parasitics -placement
set timing [file join $build/reports place_timing.rpt]
report_wns > $timing
report_tns >> $timing
foreach group {west_in west_out east_in east_out clk tck} {
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -slack_max 0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "met"}]
  set line [format "group %-9s worst %s tns %.1f failing %d" $group $worst $tns [llength $ends]]
  puts $line
  exec echo $line >> $timing
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wns
report_tns
report_design_area

# SUPPLIES
# Port buffers, repair buffers and register copies join the grid's nets.
global_connect

write_db $build/place.odb
