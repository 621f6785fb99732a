source flow/emb_slice/corners.tcl
source flow/emb_slice/procs.tcl
set build $::env(EMB_BUILD)
read_db $build/route.odb
source flow/common/rc.tcl

# PARASITICS
# Extraction drops the router's patches from the database in memory, so this session writes no
# database. It hands its cell swaps to the finishing stage instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef

set ::clock_tree_built 1
read_sdc constraints/emb_slice/func.sdc
free_test_ports
report_corners "Routed, extracted"

# THRESHOLD SWAPS
# Cells on the failing setup paths, and drivers of nets over the slew limit, move to SLVT, which
# shares their layout, so the routing stays as it is. The resizer's own swap stops here in the
# global router's callback (signal 11), so the swaps are made one cell at a time. A swap that takes
# hold below its routed worst at either corner is taken back.
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin 10.0
set hold_floor [expr {min([sta::worst_slack -scene fast -min], [sta::worst_slack -scene slow -min])}]
set swapped {}

proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return $twin
}

# Swaps are kept under the database's instance names, which the finishing stage reads.
proc try_swap {inst twin} {
  global hold_floor swapped
  set name [[sta::sta_to_db_inst $inst] getName]
  if {[dict exists $swapped $name]} {
    return
  }
  set old_master [get_property $inst ref_name]
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  set hold [expr {min([sta::worst_slack -scene fast -min], [sta::worst_slack -scene slow -min])}]
  if {$hold < $hold_floor} {
    replace_cell $inst [lindex [get_lib_cells */$old_master] 0]
  } else {
    dict set swapped $name $twin
  }
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Pins over their slew limit, with their slew, as the report lists them
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set found $pin $slew
    }
  }
  return $found
}

proc slew_violators {} {
  return [dict keys [slew_violations]]
}

# Sign-off found pins up to 330 ps against the library's 320 ps limit, at
# SS and at FF, and one of them read 313 ps here, so the drivers are mended
# against a limit 20 ps lower.
set_max_transition 300 [current_design]
set drivers {}
foreach name [slew_violators] {
  set net [get_nets -of_objects [get_pins [escaped $name]]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [$pin instance]
  }
}
foreach inst $drivers {
  set twin [slvt_twin [get_property $inst ref_name]]
  if {$twin ne ""} {
    try_swap $inst $twin
  }
}
puts "Slew drivers: [llength $drivers], swapped [dict size $swapped]"

# SLEW RESIZES AND SPLITS
# A driver that is already SLVT, or still over the lower limit, takes the
# smallest larger buffer or inverter that clears it. Where no size clears a
# pin over 310 ps, since its slew comes from the wire, a buffer is put
# halfway along the wire in front of that pin. Both change the layout, so
# the ECO stage makes them on the routed database.
set drive_steps {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
set resized {}
set splits {}
foreach name [slew_violators] {
  set net [get_nets -of_objects [get_pins [escaped $name]]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$pin instance]
    set db_name [[sta::sta_to_db_inst $inst] getName]
    set master [get_property $inst ref_name]
    if {[dict exists $resized $db_name] || ![regexp {^(BUF|INV)x([0-9a-z]+)_(ASAP7_75t_\S+)$} $master -> kind drive suffix]} {
      continue
    }
    set steps [dict get $drive_steps $kind]
    set position [lsearch -exact $steps $drive]
    if {$position < 0} {
      continue
    }
    set cleared 0
    foreach step [lrange $steps [expr {$position + 1}] end] {
      set larger ${kind}x${step}_$suffix
      if {[$db findMaster $larger] eq "NULL"} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      if {[lsearch -exact [slew_violators] $name] < 0} {
        set cleared 1
        break
      }
    }
    if {$cleared} {
      dict set resized $db_name [list $master $larger]
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
}
dict for {name slew} [slew_violations] {
  if {$slew > 310.0} {
    lappend splits $name
  }
}
puts "Slew resizes: [dict size $resized], splits: [llength $splits]"
set resizes [open $build/route_resizes.txt w]
dict for {name masters} $resized {
  puts $resizes [list resize $name [lindex $masters 1]]
}
foreach name $splits {
  puts $resizes [list split $name]
}
close $resizes
report_check_types -max_slew -violators
set_max_transition 320 [current_design]

# The finishing stage reads the routed database without the ECO, so the
# resized drivers go back before the setup swaps are chosen.
dict for {name masters} $resized {
  replace_cell [get_cells [escaped $name]] [lindex [get_lib_cells */[lindex $masters 0]] 0]
}
report_check_types -max_slew -max_capacitance -violators

for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set twin [slvt_twin [get_property $inst ref_name]]
      if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
        lappend candidates $inst $twin
      }
    }
  }
  set before [dict size $swapped]
  foreach {inst twin} $candidates {
    try_swap $inst $twin
  }
  if {[dict size $swapped] == $before} {
    break
  }
  report_corners "Swap round $round, [dict size $swapped] cells in SLVT"
}

report_corners "Routed, extracted, flavours swapped"
report_cell_share
report_checks -path_delay max -scenes slow -digits 1

set swaps [open $build/route_swaps.txt w]
dict for {name twin} $swapped {
  puts $swaps [list $name $twin]
}
close $swaps
