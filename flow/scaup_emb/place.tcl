source flow/common/liberty.tcl
read_liberty $::env(SLICE_LIB)
set build $::env(TOP_BUILD)
read_db $build/pdn.odb
read_sdc constraints/scaup_emb/func.sdc
source flow/common/rc.tcl
file mkdir $build/reports

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$kit_tag

# GLOBAL PLACEMENT
# The slices are fixed. Cells may go only to the island and the edge
# channels, because every other free area is blocked in the floorplan.
global_placement -density 0.6 -pad_left 1 -pad_right 1

# REPAIR
# Timing repair keeps every buffer, so that the port buffers stay.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal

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
