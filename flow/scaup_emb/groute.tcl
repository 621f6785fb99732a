source flow/scaup_emb/corners.tcl
source flow/scaup_emb/procs.tcl
set kit_macros {}
set build $::env(TOP_BUILD)
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/scaup_emb/func.sdc
source flow/common/rc.tcl
file mkdir $build/reports
set stage_clock [clock seconds]
free_test_ports

set adjustments [routing_layers]

# GLOBAL ROUTE
# A wire that crosses a slice column runs about 230 um with no row for a
# repeater. Left to the router's default layer choice, such wires went to M2
# in the columns' channels and took 420 to 580 ps at SS (run record 020). The
# router is made to weigh resistance for the tenth of the nets with the least
# slack, which moves them to the upper layers.
pin_access
global_route -congestion_iterations 12 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file [file join $build/reports groute_congestion.rpt]

# WEST COLUMN CROSSING
# Wires that cross the middle of the west column, counted from the route
# guides by channel and layer, and on M6 over each west slice, against the
# tracks left after the adjustment. Over a slice only the M6 outside
# its abstract's M6 blockage is counted, less its supply straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]
set west_left [[$block getDieArea] xMax]
set west_right 0
set west_slices {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "emb_slice" && [$box xMin] < [[$block getDieArea] xMax] / 4} {
    set west_left [expr {min($west_left, [$box xMin])}]
    set west_right [expr {max($west_right, [$box xMax])}]
    lappend west_slices $inst
  }
}
set crossing_x [expr {($west_left + $west_right) / 2}]

# Each span is: bottom, top, layers, tracks a layer.
set spans {}
set previous [[$block getDieArea] yMin]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west_slices] {
  set box [$inst getBBox]
  set tracks {}
  foreach layer {M2 M4 M6} {
    lappend tracks [expr {int((1 - [dict get $adjustments $layer]) * ([$box yMin] - $previous) / [[$tech findLayer $layer] getPitchY])}]
  }
  lappend spans [list $previous [$box yMin] {M2 M4 M6} $tracks]

  # Free M6 over the slice: its height less its blockage and straps
  set master [$inst getMaster]
  set shapes {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M6"} {
      lappend shapes [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M6"} {
          lappend shapes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
  }
  # A wire that crosses the whole slice must pass every blocked height, so
  # the blocked y ranges are merged over the slice's width.
  set flip_y [expr {[$inst getOrient] in {MX R180}}]
  set ranges {}
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {$flip_y} {
      lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    lappend ranges [list $y1 $y2]
  }
  set covered 0
  set reach -1
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range y1 y2
    if {$y2 > $reach} {
      incr covered [expr {$y2 - max($y1, $reach)}]
      set reach $y2
    }
  }
  set free [expr {max(0, [$box yMax] - [$box yMin] - $covered)}]
  lappend spans [list [$box yMin] [$box yMax] {M6} [list [expr {int((1 - [dict get $adjustments M6]) * $free / [[$tech findLayer M6] getPitchY])}]]]
  set previous [$box yMax]
}
set tracks {}
foreach layer {M2 M4 M6} {
  lappend tracks [expr {int((1 - [dict get $adjustments $layer]) * ([[$block getDieArea] yMax] - $previous) / [[$tech findLayer $layer] getPitchY])}]
}
lappend spans [list $previous [[$block getDieArea] yMax] {M2 M4 M6} $tracks]

set used [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box xMin] >= $crossing_x || [$box xMax] <= $crossing_x} {
      continue
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach span $spans {
      lassign $span bottom top layers
      if {$layer in $layers && $centre >= $bottom && $centre < $top} {
        dict incr used "$bottom $layer"
      }
    }
  }
}

set report [open [file join $build/reports groute_west_column.rpt] w]
puts $report [format "%-22s %-8s %-6s %8s %8s" "y (um)" over layer wires tracks]
set total_used 0
set total_tracks 0
foreach span $spans {
  lassign $span bottom top layers tracks
  set over [expr {[llength $layers] == 1 ? "slice" : "channel"}]
  foreach layer $layers layer_tracks $tracks {
    set wires [expr {[dict exists $used "$bottom $layer"] ? [dict get $used "$bottom $layer"] : 0}]
    incr total_used $wires
    incr total_tracks $layer_tracks
    puts $report [format "%-22s %-8s %-6s %8d %8d" [format "%.1f to %.1f" [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]] $over $layer $wires $layer_tracks]
  }
}
puts $report [format "%-22s %-8s %-6s %8d %8d" total "" "" $total_used $total_tracks]
close $report
puts "west column crossing at x [expr {$crossing_x / double($dbu)}] um: $total_used wires on $total_tracks usable tracks"

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
report_corners "Global route, before repair"

# The router's state is saved with the database, so that the repair can
# start again without routing the whole top.
write_global_route_segments $build/groute_routed.segs
write_db $build/groute_routed.odb
