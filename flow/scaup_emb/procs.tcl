proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc stage_done {name} {
  global stage_clock
  set now [clock seconds]
  puts "STAGE $name [expr {$now - $stage_clock}] s"
  set stage_clock $now
}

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

# STRAY CELLS
# Repair puts buffers along the estimated route, over slices and blocked
# channels, where the legalizer finds no row within reach. Each such cell
# moves first to the nearest point of the nearest row area.
proc move_strays {areas} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  set kinds {}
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
    regsub {[0-9]+$} [regsub {.*/} [$inst getName] {}] {} kind
    dict incr kinds $kind
  }
  puts "moved $moved cells to the nearest row area: [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 11]"
}

# The west lane bands fill up after repair, and a buffer there may find its
# nearest free site more than the default 500 sites or 100 rows away.
proc legalize {areas} {
  move_strays $areas
  detailed_placement -max_displacement {3000 300}
}

# TEST PORTS
# The flow leaves scan_en and test_mode free, so that one session repairs
# the functional, capture and shift paths together. Both are static in
# every mode, so paths from them are not timed here. Sign-off holds them by
# case analysis.
proc free_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]

  # Scan data moves only in shift mode, at 10 ns, so here it gets eight core
  # cycles for setup and keeps its hold check on the same edge. Without this
  # the repair buffers hops of the chain between slices for 1.2 ns.
  set scan_pins [get_pins -hierarchical */SI]
  foreach slice [get_cells -filter "ref_name == emb_slice"] {
    set scan_pins [concat $scan_pins [get_pins -of_objects $slice -filter "direction == input && name =~ scan_in*"]]
  }
  set scan_pins [concat $scan_pins [get_pins -quiet {scan_lockup_*/D scan_hop_lockup_*/D}]]
  puts "scan data pins with the shift period's setup: [llength $scan_pins]"
  if {[llength $scan_pins] > 0} {
    set_multicycle_path -setup 8 -to $scan_pins
    set_multicycle_path -hold 7 -to $scan_pins
  }
}

# SLICE RING GEOMETRY
# The island with its vertical channels lies between the slice columns and
# rows around the die's centre. The west and east edge channels lie outside
# the outer columns.
proc slice_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc island_rect {} {
  set die [[ord::get_db_block] getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set boxes [slice_boxes]
  return [list \
    [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMax] < $centre_x ? [$box xMax] : [continue]}}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $centre_y ? [$box yMax] : [continue]}}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] > $centre_x ? [$box xMin] : [continue]}}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $centre_y ? [$box yMin] : [continue]}}]]]
}

proc west_channel_edge {} {
  return [tcl::mathfunc::min {*}[lmap box [slice_boxes] {$box xMin}]]
}

proc east_channel_edge {} {
  return [tcl::mathfunc::max {*}[lmap box [slice_boxes] {$box xMax}]]
}

# ROUTING LAYERS
# Top signals use M2 to M7. M8 and M9 carry power only. Layers above M4
# carry no cell pins, so the detailed router needs fewer of their tracks
# held back. With 0.25 on every layer, M6 held 54% of the overflow after the
# first global-route iteration.
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  return $adjustments
}
