source flow/common/liberty.tcl
read_liberty $::env(SLICE_LIB)
set build $::env(TOP_BUILD)
read_db $build/pdn.odb
read_sdc constraints/scaup_emb/func.sdc
source flow/common/rc.tcl
file mkdir $build/reports

# PORT BUFFERS
# buffer_ports skips inputs held by case analysis, so scan_en and test_mode
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$kit_tag
foreach port {scan_en test_mode} {
  if {[llength [get_pins -quiet -of_objects [get_nets $port]]]} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_$kit_tag -buffer_name ${port}_port_buffer
  }
}

# GLOBAL PLACEMENT
# The slices are fixed. Cells may go only to the island and the edge
# channels, because every other free area is blocked in the floorplan.
global_placement -density 0.6 -pad_left 1 -pad_right 1

# PORT REGISTERS
# Each group of port registers is packed into its band of the edge channel in
# the order of its placed height, with a free site width between registers,
# and held there while the rest is placed again around it.
proc pack_port_registers {} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set core_left [[$block getCoreArea] xMin]
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach band [[odb::dbStringProperty_find $block port_register_bands] getValue] {
      if {[string first [lindex $band 0] $name] == 0} {
        dict lappend members [lindex $band 1] [list [lindex [$inst getLocation] 1] $inst]
        break
      }
    }
  }
  set packed {}
  dict for {rect entries} $members {
    lassign $rect left bottom right top
    set left [expr {$core_left + (($left - $core_left + $site_width - 1) / $site_width) * $site_width}]
    set bottom [expr {$core_bottom + (($bottom - $core_bottom + $row_height - 1) / $row_height) * $row_height}]
    set cell_width [tcl::mathfunc::max {*}[lmap entry $entries {[[lindex $entry 1] getMaster] getWidth}]]
    set per_row [expr {max(1, ($right - $left) / (2 * $cell_width + $site_width))}]
    set rows [expr {($top - $bottom) / $row_height}]
    set needed [expr {([llength $entries] + $per_row - 1) / $per_row}]
    if {$needed > $rows} {
      error "[llength $entries] port registers do not fit in their band"
    }
    set row_step [expr {$rows / $needed}]
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
      set inst [lindex $entry 1]
      set x [expr {$left + ($index % $per_row) * (2 * $cell_width + $site_width)}]
      set y [expr {$bottom + ($index / $per_row) * $row_step * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend packed $inst
      incr index
    }
  }
  puts "packed [llength $packed] port registers into their bands"
  return $packed
}

set port_registers [pack_port_registers]
global_placement -skip_initial_place -density 0.6 -pad_left 1 -pad_right 1
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# REPAIR
# Repair must keep every port buffer. They are marked only now, because the
# placer's own repair stops at a buffer that it may not touch.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk tck}} {
    continue
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# DETAILED PLACEMENT
# Global placement leaves a few cells in blocked channels or over a slice,
# too far from any row for the legalizer. Each goes to the nearest row first.
proc move_strays_to_rows {} {
  set block [ord::get_db_block]
  set keep_clear {}
  foreach blockage [$block getBlockages] {
    lappend keep_clear [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keep_clear [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stray 0
    foreach rect $keep_clear {
      if {$x > [$rect xMin] && $x < [$rect xMax] && $y > [$rect yMin] && $y < [$rect yMax]} {
        set stray 1
        break
      }
    }
    if {!$stray} {
      continue
    }
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set near_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - [$box getDX])}]
      set distance [expr {abs($near_x - $x) + abs([$row_box yMin] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $near_x [$row_box yMin]]
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "moved $moved cells out of blocked areas"
}

move_strays_to_rows
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS, FUNC
estimate_parasitics -placement
set timing [file join $build/reports place_timing.rpt]
report_wns > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wns
report_tns
report_design_area

write_db $build/place.odb
