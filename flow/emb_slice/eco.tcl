source flow/emb_slice/corners.tcl
source flow/emb_slice/procs.tcl
set build $::env(EMB_BUILD)
read_db $build/route.odb

# RESIZES AND SPLITS
# Drivers that the extracted route left near the slew limit take a larger
# cell, and a wire whose slew no size clears gets one buffer halfway between
# its driver and the pins over the limit. Only these cells may move when the
# rows are legalized, and their nets are routed again. A net of more than 40
# pins or with a scan enable among its loads is left as it is: routed again,
# a scan flop's enable pin found no access point among the wires around it
# (DRT-1231), in every try.
set largest_net 40

proc kept_net {net} {
  global largest_net
  if {[llength [$net getITerms]] > $largest_net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      return 1
    }
  }
  return 0
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set changed {}
set nets {}
set split_loads {}
set resizes [open $build/route_resizes.txt]
while {[gets $resizes line] >= 0} {
  switch [lindex $line 0] {
    resize {
      lassign $line - name master
      set inst [$block findInst $name]
      set kept 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} && [kept_net [$iterm getNet]]} {
          set kept 1
        }
      }
      if {$kept} {
        puts "Not resized: $name, on a net that is kept"
        continue
      }
      $inst swapMaster [$db findMaster $master]
      lappend changed $inst
    }
    split {
      set pin_name [lindex $line 1]
      set net [get_nets -of_objects [get_pins $pin_name]]
      if {[kept_net [sta::sta_to_db_net $net]]} {
        puts "Not split: $pin_name, on a net that is kept"
        continue
      }
      dict lappend split_loads [get_full_name $net] $pin_name
    }
  }
}
close $resizes

set split 0
dict for {net_name pin_names} $split_loads {
  set loads [get_pins $pin_names]
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
    set load_x [expr {$load_x + $x / double([llength $loads])}]
    set load_y [expr {$load_y + $y / double([llength $loads])}]
  }
  set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
  set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
  dict set nets $net_name 1
  insert_buffer -net [get_nets $net_name] -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  # The buffer's name gets a number appended, so it is found as the loads'
  # new driver.
  set buffer_pin [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  lappend changed [[sta::sta_to_db_pin $buffer_pin] getInst]
  incr split
}
puts "Resized drivers: [expr {[llength $changed] - $split}], wires split: $split"

if {[llength $changed] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # The nets of the changed cells are routed again, and so are those of the
  # cells within 2 um and one row of them, whose pins the moved cells can
  # cover, unless they are kept.
  set reach [expr {2 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    set bottom [expr {[$box yMin] - $row_height}]
    set top [expr {[$box yMax] + $row_height}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > $left && [$other_box xMin] < $right && [$other_box yMax] > $bottom && [$other_box yMin] < $top} {
        dict set near [$other getName] $other
      }
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![kept_net $net]} {
        dict set nets [$net getName] 1
      }
    }
  }
  # Pins that the router found without an access point in a first try, and
  # the cells within 2 um of them, have their nets routed again as well.
  set access_file $build/route_access.txt
  if {[file exists $access_file]} {
    set handle [open $access_file]
    foreach pin_name [split [string trim [read $handle]] "\n"] {
      set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach \
          && [$other_box yMax] > [$box yMin] - $row_height && [$other_box yMin] < [$box yMax] + $row_height} {
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
    close $handle
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets routed again: [dict size $nets]"
  global_route -end_incremental

  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -verbose 1
  set markers 0
  if {[file exists $build/reports/eco_drc.rpt]} {
    set report [open $build/reports/eco_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
  }
  puts "ECO route: $markers violations left"
  if {$markers > 0} {
    error "the ECO route left $markers violations"
  }
}

write_db $build/route_eco.odb
