source flow/common/liberty.tcl
read_liberty $::env(SLICE_LIB)
set build $::env(TOP_BUILD)
read_db $build/pdn.odb
read_sdc constraints/scaup_emb/func.sdc
source flow/common/rc.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc stage_done {name} {
  global stage_clock
  set now [clock seconds]
  puts "STAGE $name [expr {$now - $stage_clock}] s"
  set stage_clock $now
}
set stage_clock [clock seconds]

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$kit_tag

# ROW AREAS
# Rows of the same extent in x that follow each other in y make one area:
# the edge channels, the vertical channels and the island around the
# keep-out. Cells outside every area have no row to go to.
proc row_areas {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set areas {}
  dict for {span heights} $spans {
    lassign $span left right
    set bottom ""
    foreach height [lsort -integer -index 0 $heights] {
      lassign $height low high
      if {$bottom ne "" && $low <= $top} {
        set top [expr {max($top, $high)}]
        continue
      }
      if {$bottom ne ""} {
        lappend areas [list $left $bottom $right $top]
      }
      set bottom $low
      set top $high
    }
    lappend areas [list $left $bottom $right $top]
  }
  return $areas
}

set areas [row_areas]
puts "[llength $areas] row areas"

# PORT REGISTERS
# The registers of each west lane sit in the west edge channel beside the
# lane's pins, the returned-row and shard-credit registers in the east edge
# channel beside theirs, because the pin budgets leave no time to cross a
# slice column. They stand a free register width apart for the muxes in
# front of them, and are held while the rest is placed around them.
set slice_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst getBBox
}]
set west_channel_right [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set east_channel_left [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]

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

set bands {}
set lane_span [expr {[$die dy] / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend bands [list "g_lane\[$lane\].u_west_port." \
    [list [$core xMin] [expr {max($lane * $lane_span, [$core yMin])}] \
      $west_channel_right [expr {min(($lane + 1) * $lane_span, [$core yMax])}]]]
}
set east_margin [expr {10 * $dbu}]
foreach {prefixes pattern} {{u_row_distributor.port_} row_* {u_request_arbiter.credit_q} request_credit*} {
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

set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach band $bands {
    if {[string first [lindex $band 0] $name] == 0} {
      dict lappend members [lindex $band 1] [list $name $inst]
      break
    }
  }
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
  set entries [lsort -index 0 $entries]
  set width [tcl::mathfunc::max {*}[lmap entry $entries {[[lindex $entry 1] getMaster] getWidth}]]
  set per_slot [lmap slot $slots {expr {([lindex $slot 2] - [lindex $slot 1] + $width) / (2 * $width)}}]
  set capacity [expr [join [concat 0 $per_slot] +]]
  if {$capacity < [llength $entries]} {
    error "[llength $entries] port registers need more than the $capacity places in band [lmap v $rect {um $v}]"
  }
  # The registers fill consecutive rows in the middle of the band, so that
  # the enable trees of a lane stay short. Spread over the whole band, repair
  # strung the enable buffers into a chain of eight.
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
  set first [expr {([llength $slots] - $needed) / 2}]
  set placed 0
  foreach slot [lrange $slots $first end] count [lrange $per_slot $first end] {
    lassign $slot row left right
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

# GLOBAL PLACEMENT
# The slices and port registers are fixed. The bin grid is set, because the
# placer otherwise picks a million bins for the small cells and runs five
# times longer.
global_placement -density 0.6 -pad_left 1 -pad_right 1 -bin_grid_count 512
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}
stage_done global_placement

# REGISTER COPIES
# Synthesis merges registers of equal input, so the link state and the reset
# pipeline each come from one flop whose loads span the die. Such a flop,
# with the inverter behind it where it has one, gets a copy for each west
# lane band and for the east edge channel that holds enough of its loads,
# placed among them. The original keeps the loads in the island.
proc load_region {x y} {
  global west_channel_right east_channel_left lane_span
  if {$x < $west_channel_right} {
    return "lane[expr {min(7, $y / $lane_span)}]"
  }
  if {$x > $east_channel_left} {
    return east
  }
  return island
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }]
}

proc copy_inst {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  return $copy
}

set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set output [output_of $inst]
  if {$output eq "" || [set net [$output getNet]] eq "NULL"} {
    continue
  }
  # The flop alone, or the flop and each inverter that it drives
  set chains {}
  if {[llength [signal_loads $net]] >= 24} {
    lappend chains [list $inst]
  } else {
    foreach iterm [signal_loads $net] {
      set load [$iterm getInst]
      if {[string match INV* [[$load getMaster] getName]] && [set inverted [[output_of $load] getNet]] ne "NULL" \
          && [llength [signal_loads $inverted]] >= 24} {
        lappend chains [list $inst $load]
      }
    }
  }
  lassign [$inst getLocation] x y
  set home [load_region $x $y]
  foreach chain $chains {
    set last [lindex $chain end]
    set last_output [output_of $last]
    set groups {}
    foreach iterm [signal_loads [$last_output getNet]] {
      set box [$iterm getBBox]
      dict lappend groups [load_region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
    }
    dict for {region members} $groups {
      if {$region in [list island $home] || [llength $members] < 2} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set previous ""
      foreach member $chain {
        set copy [copy_inst $member "[$member getName]_$region"]
        if {$previous ne ""} {
          set input [lindex [lmap iterm [$copy getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
          $input connect [[output_of $previous] getNet]
        }
        set copy_net [odb::dbNet_create $block "[[[output_of $member] getNet] getName]_$region"]
        [output_of $copy] connect $copy_net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set previous $copy
        incr copies
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
  }
}
puts "$copies register copies"
write_db $build/global_place.odb
stage_done register_copies

# STRAY CELLS
# Repair puts buffers along the estimated route, over slices and blocked
# channels, where the legalizer finds no row within reach. Each such cell
# moves first to the nearest point of the nearest row area.
proc move_strays {areas} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$box getDX]
    set inside 0
    foreach area $areas {
      lassign $area left bottom right top
      if {$x >= $left && $x + $width <= $right && $y >= $bottom && $y < $top} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set best ""
    foreach area $areas {
      lassign $area left bottom right top
      set near_x [expr {min(max($x, $left), $right - $width)}]
      set near_y [expr {min(max($y, $bottom), $top - $row_height)}]
      set near_x [expr {$left + (($near_x - $left) / $site_width) * $site_width}]
      set near_y [expr {$bottom + (($near_y - $bottom) / $row_height) * $row_height}]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $near_x $near_y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  puts "moved $moved cells to the nearest row area"
}

proc legalize {areas} {
  move_strays $areas
  detailed_placement
}

# DESIGN REPAIR
# The second pass mends the slew and load of nets whose buffers the first
# legalization moved off the slices.
estimate_parasitics -placement
repair_design
stage_done repair_design
legalize $areas
estimate_parasitics -placement
repair_design
stage_done repair_design
legalize $areas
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
