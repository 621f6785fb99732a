source flow/common/liberty.tcl
read_liberty $::env(SLICE_LIB)
# The SRAMs sit inside the slices, so the top reads no macro LEF of the kit.
set kit_macros {}
source flow/common/lef.tcl
read_lef $::env(SLICE_LEF)
read_verilog $::env(TOP_BUILD)/synth.v
link_design scaup_emb

# ABC's buffers go, so that repair buffers by placement instead.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# SLICE GRID
# Slices sit in a 3 x 3 grid with the top island in the centre cell. Each
# slice is placed on the site and row grid at the first position, going west
# and south from its 12 um channel, at which its pins lie on the top's tracks
# in its orientation. A column's position follows the east edge of the one
# before it, so no channel grows beyond 12 um.
set slice_master [[ord::get_db] findMaster emb_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set channel [expr {12 * $dbu}]

proc floor_to {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The kit's track pattern, taken from its make_tracks script before the die
# exists: layer, x offset, x pitch, y offset and y pitch in microns.
set track_pattern {}
rename make_tracks kit_make_tracks
proc make_tracks {layer args} {
  global track_pattern
  array set option $args
  dict set track_pattern $layer [list $option(-x_offset) $option(-x_pitch) $option(-y_offset) $option(-y_pitch)]
}
source $kit_dir/openRoad/make_tracks.tcl
rename make_tracks {}
rename kit_make_tracks make_tracks

# One pin centre on each pin layer of the slice, in the master's coordinates
set pin_samples {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $pin_samples $layer]} {
        dict set pin_samples $layer [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}

# Position along one axis: axis 0 is x and 1 is y.
proc aligned_position {target axis orient step} {
  global pin_samples track_pattern slice_width slice_height dbu
  set flipped [expr {$axis == 0 ? $orient in {MY R180} : $orient in {MX R180}}]
  set size [expr {$axis == 0 ? $slice_width : $slice_height}]
  for {set position [floor_to $target $step]} {$position > $target - 200 * $step} {incr position -$step} {
    set aligned 1
    dict for {layer centre} $pin_samples {
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
      if {$vertical != ($axis == 0)} {
        continue
      }
      lassign [dict get $track_pattern $layer] x_offset x_pitch y_offset y_pitch
      set offset [expr {round(($axis == 0 ? $x_offset : $y_offset) * $dbu)}]
      set pitch [expr {round(($axis == 0 ? $x_pitch : $y_pitch) * $dbu)}]
      set pin [lindex $centre $axis]
      if {$flipped} {
        set pin [expr {$size - $pin}]
      }
      if {($position + $pin - $offset) % $pitch != 0} {
        set aligned 0
        break
      }
    }
    if {$aligned} {
      return $position
    }
  }
  error "no position near [um $target] puts the slice pins on tracks in $orient"
}

# Ring order from the south-west corner, turning so that every slice has its
# port corner (north-east in R0) at a corner of the island.
set ring {
  {0 0 R0}
  {1 0 R0}
  {2 0 MY}
  {2 1 MY}
  {2 2 R180}
  {1 2 R180}
  {0 2 MX}
  {0 1 MX}
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emb_slice"} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != [llength $ring]} {
  error "expected [llength $ring] emb_slice instances, found [llength $slices]"
}
set slices [lsort -integer -index 0 $slices]

set location {}
set column_left {}
set column_right {}
set row_bottom {}
set row_top {}
set edge_x 0
set edge_y 0
for {set i 0} {$i < 3} {incr i} {
  foreach entry $slices {
    lassign $entry index inst
    lassign [lindex $ring $index] column row orient
    if {$column == $i} {
      set x [aligned_position [expr {$edge_x + $channel}] 0 $orient $site_width]
      dict set location $index x $x
      dict lappend column_left $i $x
      dict lappend column_right $i [expr {$x + $slice_width}]
    }
    if {$row == $i} {
      set y [aligned_position [expr {$edge_y + $channel}] 1 $orient $row_height]
      dict set location $index y $y
      dict lappend row_bottom $i $y
      dict lappend row_top $i [expr {$y + $slice_height}]
    }
  }
  set edge_x [tcl::mathfunc::max {*}[dict get $column_right $i]]
  set edge_y [tcl::mathfunc::max {*}[dict get $row_top $i]]
}
set die_width [floor_to [expr {$edge_x + $channel}] $site_width]
set die_height [floor_to [expr {$edge_y + $channel}] $row_height]
puts "slice [um $slice_width] x [um $slice_height] um, die [um $die_width] x [um $die_height] um"

# The core stops one row short of the die edge, so that no rail sits on it.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um [expr {4 * $site_width}]] [um $row_height] \
    [um [expr {$die_width - 4 * $site_width}]] [um [expr {$die_height - $row_height}]]]
source $kit_dir/openRoad/make_tracks.tcl

foreach entry $slices {
  lassign $entry index inst
  set orient [lindex $ring $index 2]
  $inst setOrient $orient
  $inst setLocation [dict get $location $index x] [dict get $location $index y]
  $inst setPlacementStatus FIRM
  puts "slice $index [$inst getName] $orient at [um [dict get $location $index x]] [um [dict get $location $index y]]"
}

# Channel edges: the channel between two columns runs from the easternmost
# edge of the one to the westernmost edge of the other.
set channel_edges_x [list 0]
set channel_edges_y [list 0]
for {set i 0} {$i < 3} {incr i} {
  lappend channel_edges_x [tcl::mathfunc::min {*}[dict get $column_left $i]] [tcl::mathfunc::max {*}[dict get $column_right $i]]
  lappend channel_edges_y [tcl::mathfunc::min {*}[dict get $row_bottom $i]] [tcl::mathfunc::max {*}[dict get $row_top $i]]
}
lappend channel_edges_x $die_width
lappend channel_edges_y $die_height
foreach edges [list $channel_edges_x $channel_edges_y] {
  foreach {from to} $edges {
    if {$to - $from > 12 * $dbu} {
      error "channel from [um $from] to [um $to] is wider than 12 um"
    }
  }
}
puts "channels in x: [lmap v $channel_edges_x {um $v}]"
puts "channels in y: [lmap v $channel_edges_y {um $v}]"

# BLOCKED AREAS
# The four horizontal channels across the west column carry the west lanes
# to the island, so they hold no cells and keep their M2 tracks. The two
# inner ones are blocked over the full ring width. The two vertical channels
# between the slice columns are blocked over the full die height, because the
# slices' vertical port edges face them at every island corner. With rows
# there, lane and hub cells filled them beside the south-west corner's pins,
# which overflowed 15,895 times after 12 global-route iterations against
# about 1,000 at the south-east corner (run record 019). Repeaters and port
# registers go to the west and east edge channels and the island.
lassign $channel_edges_x - west_edge_channel column0_right column1_left column1_right column2_left ring_right
lassign $channel_edges_y - south_edge_channel row0_top row1_bottom row1_top row2_bottom ring_top
set ring_left $west_edge_channel
set ring_bottom $south_edge_channel
set blocked [list \
  [list $ring_left $row0_top $ring_right $row1_bottom] \
  [list $ring_left $row1_top $ring_right $row2_bottom] \
  [list $ring_left 0 $column0_right $ring_bottom] \
  [list $ring_left $ring_top $column0_right $die_height] \
  [list $column0_right $ring_bottom $column1_left $ring_top] \
  [list $column1_right $ring_bottom $column2_left $ring_top]]

# Keep-out for the thermal diode and droop monitor, 40 x 40 um centred 40%
# in from the west edge at mid height, widened to the site grid.
set keepout_half [expr {20 * $dbu}]
set keepout_x [expr {$die_width * 4 / 10}]
set keepout_y [expr {$die_height / 2}]
set keepout [list \
  [floor_to [expr {$keepout_x - $keepout_half}] $site_width] \
  [floor_to [expr {$keepout_y - $keepout_half}] $row_height] \
  [expr {[floor_to [expr {$keepout_x + $keepout_half + $site_width - 1}] $site_width]}] \
  [expr {[floor_to [expr {$keepout_y + $keepout_half + $row_height - 1}] $row_height]}]]
puts "keep-out [lmap v $keepout {um $v}]"
lappend blocked $keepout

# The island's rows west of the keep-out, beside it, hold no cells. A lane
# placed there stood 40 um of keep-out from the rest of its strip band, and
# its paths went round the keep-out (-329.8 ps before repair), while the
# strip's wires west of the keep-out overflowed 1,298 times of 3,831 at
# global route (run record 029).
lappend blocked [list $column1_left [lindex $keepout 1] [lindex $keepout 0] [lindex $keepout 3]]

foreach rect $blocked {
  odb::dbBlockage_create $block {*}$rect
}

# ROWS
# Rows are removed under the slices and in every blocked area, so that no
# tap or filler can land there.
proc cut_rows_in {block rect} {
  lassign $rect left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$left - $row_left >= $site_width} {
      set sites [expr {($left - $row_left) / $site_width}]
      odb::dbRow_create $block ${name}_w $site $row_left $y $orient HORIZONTAL $sites $site_width
    }
    if {$row_right - $right >= $site_width} {
      set start [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($row_right - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $sites $site_width
      }
    }
  }
}

foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  cut_rows_in $block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach rect $blocked {
  cut_rows_in $block $rect
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$kit_tag \
  -endcap_master TAPCELL_ASAP7_75t_$kit_tag

# SIGNAL KEEP-OUT
# Signal routing is blocked on every top layer; supply straps may cross.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set obstruction [odb::dbObstruction_create $block $layer {*}$keepout]
  $obstruction setExceptPGNetsObstruction
}

# PINS
# Every port is placed by script on a track of its edge. West: eight lanes of
# lookup and pooled ports from south to north. East: returned rows facing
# the channel south of the east slice, requests facing the slice itself.
# South: clock, reset, TAP and scan around the die's centre line.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits $bterm
    }
  }
  return $bits
}

proc bit_index {bterm} {
  if {[regexp {\[([0-9]+)\]$} [$bterm getName] -> index]} {
    return $index
  }
  return 0
}

proc bus_name {bterm} {
  regsub {\[[0-9]+\]$} [$bterm getName] {} name
  return $name
}

set placed_pins {}

proc place_edge_pins {names edge along pitch} {
  global placed_pins die_width die_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set depth 0.24
  foreach name $names {
    set where [um $along]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list [expr {$depth / 2}] $where] -pin_size [list $depth 0.024]
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list [expr {[um $die_width] - $depth / 2}] $where] -pin_size [list $depth 0.024]
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $where [expr {$depth / 2}]] -pin_size [list 0.024 $depth]
      }
    }
    lappend placed_pins $name
    set along [expr {$along + $pitch}]
  }
}

# Tracks: M4 rows at 0.012 + 0.048 n, M5 columns at 0.012 + 0.048 n.
proc on_track {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {int(0.048 * $dbu)}]
  set offset [expr {int(0.012 * $dbu)}]
  return [expr {$offset + (($value - $offset) / $pitch) * $pitch}]
}

# West lanes
set lane_groups {}
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_names {}
  foreach prefix {lookup_ pooled_} {
    set buses {}
    foreach bterm [port_bits ${prefix}*] {
      dict lappend buses [bus_name $bterm] $bterm
    }
    foreach bus [lsort [dict keys $buses]] {
      set bits [dict get $buses $bus]
      if {[llength $bits] % 8 != 0} {
        continue
      }
      set width [expr {[llength $bits] / 8}]
      foreach bterm [lsort -integer -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bits] {
        if {[bit_index $bterm] / $width == $lane} {
          lappend lane_names [$bterm getName]
        }
      }
    }
  }
  lappend lane_groups $lane_names
}
# Each pair of lanes faces one of the four horizontal channels across the
# west column, so that its wires run straight into the channel and need no
# vertical track in the west edge channel beyond the pin group's own height.
# Lanes stand in ring order from the W slice, south to north: 7 and 0 face
# the south edge channel, 1 and 2 the southern inner channel, 3 and 4 the
# northern one, 5 and 6 the north edge channel. The slices of lanes 7 and 0
# take their lanes at the island's south-west corner and those of 5 and 6 at
# its north-west corner, so each pair enters the island on the side where
# its strip bands and slice pins are. Pins stand every second M4 track,
# centred on the channel and kept inside the core's height. The lanes'
# shared link pins join the southern inner group.
set west_shared {}
foreach bterm [concat [port_bits lookup_*] [port_bits pooled_*]] {
  if {[lsearch -exact [concat {*}$lane_groups] [$bterm getName]] < 0} {
    lappend west_shared [$bterm getName]
  }
}

set pitch [expr {int(0.048 * $dbu)}]
set pin_step [expr {2 * $pitch}]
set channel_centres [list \
  [expr {$south_edge_channel / 2}] \
  [expr {($row0_top + $row1_bottom) / 2}] \
  [expr {($row1_top + $row2_bottom) / 2}] \
  [expr {($ring_top + $die_height) / 2}]]
set pin_pairs {{7 0} {1 2} {3 4} {5 6}}
for {set pair 0} {$pair < 4} {incr pair} {
  set names {}
  foreach lane [lindex $pin_pairs $pair] {
    lappend names {*}[lindex $lane_groups $lane]
  }
  if {$pair == 1} {
    lappend names {*}[lsort $west_shared]
  }
  set span [expr {[llength $names] * $pin_step}]
  set first [expr {[lindex $channel_centres $pair] - $span / 2}]
  set first [expr {min(max($first, 2 * $row_height), $die_height - 2 * $row_height - $span)}]
  place_edge_pins $names west [on_track $first] $pin_step
}

# East edge
proc ordered_names {pattern} {
  set names {}
  foreach bterm [port_bits $pattern] {
    lappend names [list [bus_name $bterm] [bit_index $bterm] [$bterm getName]]
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $names]] {lindex $entry 2}]
}

# The request pins face the part of the east slice that the slice leaves free
# on M6 (outside its macro corner), so that the outputs from the arbiter take
# the straight M6 route over the slice. Facing the channel north of the slice,
# one output ran 222 um on M2 along the channel and missed by 182.1 ps after
# repair (run record 029).
foreach entry $slices {
  lassign $entry index inst
  if {[lrange [lindex $ring $index] 0 1] eq {2 1}} {
    set east_slice $inst
    set east_bottom [dict get $location $index y]
  }
}
set flipped [expr {[$east_slice getOrient] in {MX R180}}]
set covered {}
foreach obstruction [$slice_master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M6"} {
    set low [expr {$flipped ? $slice_height - [$obstruction yMax] : [$obstruction yMin]}]
    set high [expr {$flipped ? $slice_height - [$obstruction yMin] : [$obstruction yMax]}]
    lappend covered [list $low $high]
  }
}
set free_low 0
set free_high 0
set cursor 0
foreach span [concat [lsort -integer -index 0 $covered] [list [list $slice_height $slice_height]]] {
  lassign $span low high
  if {$low - $cursor > $free_high - $free_low} {
    set free_low $cursor
    set free_high $low
  }
  set cursor [expr {max($cursor, $high)}]
}
if {$free_high - $free_low < 20 * $dbu} {
  error "the east slice has no band free on M6 for the request wires"
}
puts "request pins face the east slice's free M6 band at [um [expr {$east_bottom + $free_low}]] to [um [expr {$east_bottom + $free_high}]] um"

set east_step [expr {5 * $pitch}]
foreach {pattern low high} [list row_* $row0_top $row1_bottom request_* [expr {$east_bottom + $free_low}] [expr {$east_bottom + $free_high}]] {
  set names [ordered_names $pattern]
  set centre [expr {($low + $high) / 2}]
  place_edge_pins $names east [on_track [expr {$centre - [llength $names] * $east_step / 2}]] $east_step
}

# South edge
set south_step [expr {10 * $pitch}]
set centre [on_track [expr {$die_width / 2}]]
set west_of_clock [concat [lreverse [ordered_names scan_in*]] scan_en test_mode rst_n]
set east_of_clock [concat tck tms tdi tdo trst_n [ordered_names scan_out*]]
place_edge_pins $west_of_clock south [expr {$centre - [llength $west_of_clock] * $south_step}] $south_step
place_edge_pins clk south $centre $south_step
place_edge_pins $east_of_clock south [expr {$centre + $south_step}] $south_step

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the die edge"
  }
}

write_db $::env(TOP_BUILD)/floorplan.odb
