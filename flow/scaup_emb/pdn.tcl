set build $::env(TOP_BUILD)
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Cell rows get the kit's M1 and M2 rails with M5 and M6 straps, which stop
# at the slices. M7 stops at the slices too, where the slice grid below lays
# its own. M8 and M9 carry power only and spread the bump current.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.7

# Bumps stand on one 50 um array from (25, 25) um, VSS and VDD alternating
# in a checkerboard, so every bump is at least a pitch from every other. A
# column of pads holds both nets, and four 2.0 um M9 straps run under it,
# VSS and VDD in turn, two of each under every pad. The grid generator drops
# a strap that comes within about 2 um of one of the other net, so the straps
# keep 2.2 um apart.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin 25.0
set m9_width 2.0
set strap_offsets {VSS {-6.3 2.1} VDD {-2.1 6.3}}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
dict for {net offsets} $strap_offsets {
  foreach offset $offsets {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr {$bump_origin + $offset - $core_left}]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the tool's default pitch break the deck's 45 nm spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at the default pitch fail the deck's wire checks.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE CONNECTION
# Over each slice, M7 runs in VSS and VDD pairs every 10.8 um, with one pair
# astride the slice's vertical centre line. The sign-off IR analysis attaches
# a slice's whole current to the middle of each of its M6 pins, and a pair
# there takes it up to M8 without a run along those narrow pins.
set slice_master [[ord::get_db] findMaster emb_slice]
set slice_middle [expr {[$slice_master getWidth] / 2.0 / $dbu}]
set m7_width 0.544
set m7_gap 0.128
set m7_pitch 10.8
set m7_offset [format %.3f [expr {fmod($slice_middle - ($m7_width + $m7_gap) / 2, $m7_pitch)}]]

define_pdn_grid -name slices -macro -cells emb_slice -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# The slices leave M6 to the top's signals between their own straps, so the
# top's M5 and M6 straps must stop at their edges as before. The grid
# generator cuts straps at obstructions, which stand over the slices only
# while it runs.
set strap_stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emb_slice"} {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend strap_stops [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
pdngen
foreach obstruction $strap_stops {
  odb::dbObstruction_destroy $obstruction
}

# BUMPS
# No bump pad may touch the keep-out. Each bump feeds its net at three points
# along each of its M9 straps under the pad, which signoff reads as power
# sources. The grid trims its straps at the last M8 crossing, so a point near
# the die edge may move onto the strap's end.
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set box [$obstruction getBBox]
    set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {$keepout eq ""} {
  error "no keep-out found in the floorplan"
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

proc m9_straps {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $boxes
}

# Array sites
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_pad [expr {$bump_pad / 2}]
set bumps {}
set column 0
for {set x $bump_origin} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $bump_origin} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($column + $row) % 2 ? "VDD" : "VSS"}]
    incr row
    if {$x + $half_pad > $keepout_left && $x - $half_pad < $keepout_right &&
        $y + $half_pad > $keepout_bottom && $y - $half_pad < $keepout_top} {
      puts "site ($x, $y) left out for the keep-out"
      continue
    }
    lappend bumps [list $net $x $y]
  }
  incr column
}

# Bump spacing
set nearest inf
foreach first $bumps {
  foreach second $bumps {
    if {$first ne $second} {
      set nearest [expr {min($nearest, hypot([lindex $first 1] - [lindex $second 1], [lindex $first 2] - [lindex $second 2]))}]
    }
  }
}
puts [format "%d bumps, nearest two %.3f um apart" [llength $bumps] $nearest]
if {$nearest < $bump_pitch} {
  error "bumps stand $nearest um apart, less than the $bump_pitch um pitch"
}

# Feed points
set bump_file [open $build/bumps.csv w]
puts $bump_file "net,x_um,y_um"
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
dict for {net offsets} $strap_offsets {
  set straps [m9_straps $net]
  set points {}
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    incr count
    puts $bump_file "$net,$x,$y"
    set under_pad 0
    foreach strap $straps {
      lassign $strap left bottom right top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) > $half_pad || $bottom > $y || $top < $y} {
        continue
      }
      incr under_pad
      foreach dy {-6.0 0.0 6.0} {
        set feed [expr {min(max($y + $dy, $bottom), $top)}]
        lappend points [format {["M9", %.3f, %.3f]} $centre $feed]
      }
    }
    if {$under_pad != [llength $offsets]} {
      error "$net bump at ($x, $y) has $under_pad M9 straps of its net under its pad"
    }
  }
  puts "$net: $count bumps, [llength $points] feed points"
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $sources
close $bump_file

write_db $build/pdn.odb
