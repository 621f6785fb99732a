source flow/common/liberty.tcl
set build $::env(EMB_BUILD)
set corner_name [dict get {SS slow TT typical FF fast} $kit_corner]

# The views come from the routed slice with its SPEF. Views from the placed slice, with estimated
# wires, serve the top's early stages in CI, where the slice is not routed. Their clock pin carries
# every register's clock input, so the top's tree must be built against views of the slice's own tree
# (EMB_VIEW_SOURCE=cts or final).
set source [expr {[info exists ::env(EMB_VIEW_SOURCE)] ? $::env(EMB_VIEW_SOURCE) : "final"}]
set views [expr {$source eq "final" ? "$build/views" : "$build/views_$source"}]
# The routed slice's arcs include its clock tree. The top's timer does not add the view's
# clock-tree path to them, so a view written with an ideal clock launches every output and
# checks every input one insertion delay early.
read_db $build/$source.odb
if {$source ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/emb_slice/abstract.sdc
source flow/common/rc.tcl
if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $views

# ABSTRACT
# Every layer is covered over the whole slice except M6, where the slice's router is blocked outside the
# macro corner (pdn.tcl). There the slice has only its supply straps, which are its VDD and VSS pins in
# the abstract, and the top routes between them. The M6 cover is written again as the outline less the
# blocked area. A signal wire of the slice's own in that area would be hidden from the top, so it stops
# the stage.
if {$corner_name eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $blocked] == 0} {
    error "no M6 blockage in the slice"
  }
  set hidden 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach rect $blocked {
          lassign $rect x1 y1 x2 y2
          if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
            incr hidden
          }
        }
      }
    }
  }
  if {$hidden} {
    error "$hidden signal wire shapes on M6 where the top routes"
  }

  set lef_file $views/emb_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set handle [open $lef_file r]
  set text [read $handle]
  close $handle
  set obs_start [string first "\n  OBS\n" $text]
  set number {([0-9.]+)}
  if {$obs_start < 0 || ![regexp -start $obs_start "(\n *LAYER M6 ;\n *RECT +$number +$number +$number +$number ;\n)" \
      $text -> cover x1 y1 x2 y2]} {
    error "no M6 cover in the abstract's OBS section"
  }

  # The cover is cut on a grid of the blocked area's edges, and every cell outside that area stays.
  set cover_box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  lassign $cover_box cover_left cover_bottom cover_right cover_top
  set xs [list $cover_left $cover_right]
  set ys [list $cover_bottom $cover_top]
  foreach rect $blocked {
    lappend xs [lindex $rect 0] [lindex $rect 2]
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set xs [lsort -integer -unique [lmap x $xs {expr {min(max($x, $cover_left), $cover_right)}}]]
  set ys [lsort -integer -unique [lmap y $ys {expr {min(max($y, $cover_bottom), $cover_top)}}]]
  set rects ""
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      lassign $cell cx1 cy1 cx2 cy2
      set free 0
      foreach rect $blocked {
        lassign $rect bx1 by1 bx2 by2
        if {$cx1 >= $bx1 && $cx2 <= $bx2 && $cy1 >= $by1 && $cy2 <= $by2} {
          set free 1
        }
      }
      if {!$free} {
        append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $cell {expr {double($value) / $dbu}}]]
      }
    }
  }
  set text [string replace $text $obs_start end [string map [list $cover "\n    LAYER M6 ;\n$rects"] \
    [string range $text $obs_start end]]]
  set handle [open $lef_file w]
  puts -nonewline $handle $text
  close $handle
}

# TIMING VIEW
# One corner a session: with several loaded, every view would get the slow clock-to-output.
write_timing_model -library_name emb_slice_$corner_name -cell_name emb_slice $views/emb_slice_$corner_name.lib
