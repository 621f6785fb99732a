source flow/common/liberty.tcl
source flow/common/lef.tcl
set build $::env(EMB_BUILD)

read_verilog $build/synth.v
link_design emb_slice
read_sdc constraints/emb_slice/func.sdc

# OUTLINE
# Cells (with the growth from the scan swap, DFFHQNx1 to SDFHx1) and macros over the core at 53%. The
# die keeps w = 1.4 h + 6.4 um, which makes the top's 3 x 3 ring with 12 um channels 1.4:1. Its sides
# are multiples of 1.728 um (sites, M5 and M7) and 2.16 um (rows and M4), so that every orientation of
# the slice sits on the top's grids.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx1_* [$master getName]]} {
    set scan_growth [expr {$scan_growth + 0.27 * 0.27}]
  }
}
set utilization 0.53
set margin 1.08
set needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
for {set steps 46} {1} {incr steps} {
  set die_height [format %.3f [expr {2.16 * $steps}]]
  set die_width [format %.3f [expr {1.728 * ceil((1.4 * $die_height + 6.4) / 1.728)}]]
  if {($die_width - 2 * $margin) * ($die_height - 2 * $margin) >= $needed} {
    break
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Outline: cells %.0f um2 (%.0f more after the scan swap), macros %.0f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.0f um2, utilization %.1f%%" $die_width $die_height \
  $core_area [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
# All fakeram pins are on the macro's west edge on M4, so every macro is mirrored (MY) to face east,
# towards the logic and the ports. They stand in a row along the south-west, the bucket array nearest
# the logic because its read-modify-write loop is the tightest path. Each gap leaves a pin channel.
set macro_gap 8.64
set halo 2.16
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macro_rank {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    return 3
  }
  if {[string match -nocase *bucket* $name]} {
    return 2
  }
  if {[string match -nocase *bank*1* $name]} {
    return 1
  }
  return 0
}
set ordered [lsort -command {apply {{a b} {expr {[macro_rank $a] - [macro_rank $b]}}}} $macros]
if {[llength $ordered] != 4} {
  error "expected 4 macros, found [llength $ordered]"
}

set x [expr {$margin + $halo}]
set y [expr {$margin + $halo}]
foreach inst $ordered {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set box [$inst getBBox]
  puts [format "Macro %s (%s) at %.3f %.3f MY" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set x [expr {[$box xMax] / 1000.0 + $macro_gap}]
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Taps every 25 um in a checkerboard keep each cell within the kit's 30 um of a tap on both wells.
# Row ends beside macros get end caps, which tap the short rows too.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$kit_tag \
  -endcap_master TAPCELL_ASAP7_75t_$kit_tag \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/floorplan.odb
