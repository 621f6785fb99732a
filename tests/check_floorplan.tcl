set level $::env(CHECK_LEVEL)
set place_path $::env(CHECK_PLACE_DB)
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : ""}]
set settings_files $::env(CHECK_SETTINGS)
set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

# RESULTS
set passed 0
set failed 0
set accepted {}
set open_items {}

# A pending key without a colon accepts an open item, by its full name or
# by its name without the level (floorplan_chains covers both levels).
if {[file exists $pending_path]} {
  set pending_file [open $pending_path]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^\s*#} $line] || ![regexp {^(\S+)\s+\S} $line -> key]} {
      continue
    }
    if {[string first : $key] < 0} {
      lappend accepted $key
    }
  }
  close $pending_file
}

proc item {status name figure} {
  global passed failed accepted open_items level_tag
  set name ${level_tag}_$name
  set short [regsub {^[a-z]+_} $name {}]
  switch $status {
    PASS {
      incr passed
    }
    FAIL {
      incr failed
    }
    OPEN {
      if {"floorplan_$name" in $accepted || "floorplan_$short" in $accepted} {
        lappend open_items $name
        set figure "$figure (pending)"
      } else {
        incr failed
        set figure "$figure, and floorplan_$name is not in the pending list"
      }
    }
  }
  puts "$status $name: $figure"
}

proc finish {} {
  global passed failed open_items
  if {[llength $open_items]} {
    puts "open and pending: [join $open_items {, }]"
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

switch $level {
  emb_slice {
    set level_tag slice
  }
  scaup_emb {
    set level_tag top
  }
  default {
    set level_tag $level
    item FAIL level "unknown level $level"
    finish
  }
}

# DATABASES
if {![file readable $place_path]} {
  item FAIL database "no placed database at $place_path"
  finish
}
read_db $place_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "placed database %s: %s, die %.3f x %.3f um, %d instances" \
  $place_path [$block getName] $die_width $die_height [llength [$block getInsts]]]
if {[$block getName] ne $level} {
  item FAIL database "$place_path holds [$block getName], not $level"
  finish
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

proc contains {box left bottom right top} {
  return [expr {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top}]
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}

# SETTINGS
# Every line that names a routing layer limit must parse. MAX_ROUTING_LAYER
# from config.mk, and -signal, -clock and -top_routing_layer from the Tcl
# stages, each give the highest layer that the flow may route on.
proc check_routing_settings {files highest} {
  set found {}
  set unparsed {}
  foreach path $files {
    if {![file readable $path]} {
      lappend unparsed "$path is missing"
      continue
    }
    set handle [open $path]
    set number 0
    foreach line [split [read $handle] "\n"] {
      incr number
      if {[regexp {^\s*#} $line]} {
        continue
      }
      foreach {- value} [regexp -all -inline {MAX_ROUTING_LAYER\s*[:?]?=\s*(\S*)} $line] {
        if {[regexp {^M[0-9]+$} $value]} {
          lappend found [list $value "$path:$number MAX_ROUTING_LAYER"]
        } else {
          lappend unparsed "$path:$number"
        }
      }
      if {[regexp {(^|\s)(set_routing_layers|detailed_route)\s} $line]} {
        set options [regexp -all -inline {\-(signal|clock|top_routing_layer)\s+(\S+)} $line]
        if {[regexp {set_routing_layers} $line] && ![llength $options]} {
          lappend unparsed "$path:$number"
        }
        foreach {- option range} $options {
          if {![regexp {^(M[0-9]+)(-(M[0-9]+))?$} $range -> low - high]} {
            lappend unparsed "$path:$number"
            continue
          }
          lappend found [list [expr {$high eq "" ? $low : $high}] "$path:$number -$option"]
        }
      }
    }
    close $handle
  }
  if {[llength $unparsed]} {
    item FAIL routing_layers "unparsed or missing: [join $unparsed {, }]"
    return
  }
  if {![llength $found]} {
    item FAIL routing_layers "no MAX_ROUTING_LAYER or set_routing_layers in [join $files { }], so the router takes the platform's default"
    return
  }
  set top_layer ""
  set above {}
  foreach entry $found {
    lassign $entry layer where
    set routing_level [layer_level $layer]
    if {$routing_level < 0 || $routing_level > [layer_level $highest]} {
      lappend above "$layer at $where"
    }
    if {$top_layer eq "" || $routing_level > [layer_level $top_layer]} {
      set top_layer $layer
    }
  }
  if {[llength $above]} {
    item FAIL routing_layers "above $highest: [join $above {, }]"
  } else {
    item PASS routing_layers "highest signal layer $top_layer in [llength $found] settings"
  }
}

proc setting_calls {files command} {
  foreach path $files {
    if {[file readable $path]} {
      set handle [open $path]
      set text [read $handle]
      close $handle
      if {[regexp -line "^\\s*(set \\S+ \\\[)?$command\\s" $text]} {
        return 1
      }
    }
  }
  return 0
}

# PINS
proc pin_layers {highest} {
  set above {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr count
        set layer [[$box getTechLayer] getName]
        if {[layer_level $layer] > [layer_level $highest]} {
          lappend above "[$bterm getName] on $layer"
        }
      }
    }
  }
  if {!$count} {
    item FAIL pin_layers "no pin shapes"
  } elseif {[llength $above]} {
    item FAIL pin_layers "[llength $above] pins above $highest: [join [lrange $above 0 4] {, }]"
  } else {
    item PASS pin_layers "$count pin shapes, none above $highest"
  }
}

# Returns the die edge that every shape of a port touches, or "" if none.
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} {
      return ""
    }
    foreach box [$bpin getBoxes] {
      set edge ""
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      }
      lappend edges $edge
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    return ""
  }
  return [lindex $edges 0]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers, scan flops (SI
# to QN), lockup latches (D to Q) and, at the top, slice chains (scan_in[j]
# to scan_out[j] of the slice instance) to a scan_out port.
proc chain_step {net} {
  set steps {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend steps [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend steps [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend steps [list latch $inst]
      } elseif {$master eq "emb_slice" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend steps [list slice $inst $index]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $steps
}

proc output_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# The net at the clock pin of a flop, latch or slice
proc leaf_net {inst} {
  set net [output_of $inst [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Returns {flops slices latches crossings faults} or an error text. A
# crossing is a pair of neighbouring flops or slices on different clock
# nets. Each needs a lockup latch between them, and every latch must be on
# the net of the element before it.
proc trace_chain {block index slice_lengths limit} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "scan_in\[$index\] missing or unconnected"
  }
  set net [$bterm getNet]
  set flops 0
  set slices {}
  set latches 0
  set crossings 0
  set faults {}
  set launch "NULL"
  set between {}
  for {set step 0} {$step < $limit} {incr step} {
    set next [chain_step $net]
    if {[llength $next] != 1} {
      return "chain $index after $flops flops reaches [llength $next] scan inputs instead of one"
    }
    lassign [lindex $next 0] kind object index_in_slice
    if {$kind in {flop slice}} {
      if {$launch ne "NULL"} {
        set from [leaf_net $launch]
        set to [leaf_net $object]
        if {$from ne $to} {
          incr crossings
          if {![llength $between]} {
            lappend faults "[$launch getName] to [$object getName] ($from to $to) without a latch"
          }
        }
        foreach latch $between {
          if {[leaf_net $latch] ne $from} {
            lappend faults "[$latch getName] on [leaf_net $latch] after [$launch getName] on $from"
          }
        }
      }
      set launch $object
      set between {}
    }
    switch $kind {
      port {
        if {$object ne "scan_out\[$index\]"} {
          return "chain $index ends at $object"
        }
        return [list $flops $slices $latches $crossings $faults]
      }
      flop {
        incr flops
        set net [output_of $object QN]
      }
      latch {
        incr latches
        lappend between $object
        set net [output_of $object Q]
      }
      slice {
        if {![dict exists $slice_lengths $index_in_slice]} {
          return "chain $index enters slice chain $index_in_slice, whose length is unknown"
        }
        incr flops [dict get $slice_lengths $index_in_slice]
        lappend slices "[$object getName]:$index_in_slice"
        set net [output_of $object "scan_out\[$index_in_slice\]"]
      }
    }
    if {$net eq "NULL"} {
      return "chain $index breaks after $flops flops"
    }
  }
  return "chain $index runs past $limit elements"
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc stitched {flops} {
  foreach inst $flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Returns {ok lengths} with a result by chain index, or {error text}.
proc chain_lengths {block indices slice_lengths limit} {
  set lengths {}
  foreach index $indices {
    set result [trace_chain $block $index $slice_lengths $limit]
    if {[llength $result] != 5 || ![string is integer -strict [lindex $result 0]]} {
      return [list error $result]
    }
    dict set lengths $index $result
  }
  return [list ok $lengths]
}

# Lockup latches at the crossings between clock nets. Once the tree is
# built, a register's clock net is driven by a tree buffer or inverter, and
# the crossings are counted between its leaf nets.
proc check_latches {block lengths} {
  set tree 0
  foreach inst [$block getInsts] {
    if {$tree || ![string match SDF* [[$inst getMaster] getName]] || [output_of $inst CLK] eq "NULL"} {
      continue
    }
    foreach iterm [[output_of $inst CLK] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
      }
    }
  }
  set nets [expr {$tree ? "leaf nets of the built tree" : "clock nets ahead of the tree"}]
  set crossings 0
  set latches 0
  set faults {}
  dict for {index result} $lengths {
    lassign $result - - chain_latches chain_crossings chain_faults
    incr crossings $chain_crossings
    incr latches $chain_latches
    lappend faults {*}[lmap fault $chain_faults {string cat "chain $index: " $fault}]
  }
  set figure "$crossings crossings between $nets, $latches lockup latches"
  if {[llength $faults]} {
    item FAIL scan_latches "$figure, [llength $faults] faults: [join [lrange $faults 0 2] {; }]"
  } else {
    item PASS scan_latches "$figure, each crossing with a latch on the launching net"
  }
}

proc spread {lengths} {
  set values [lmap {index result} $lengths {lindex $result 0}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The port at the root of a clock net, through buffers, inverters and clock
# gates, or "" where the net starts elsewhere.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} {
        return ""
      }
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Every flop but those clocked from the TAP's clock, which stay out of the
# chains.
proc all_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [clock_root $clock] eq "tck"} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

proc open_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Cell and macro area in um2, without taps, end caps and fillers.
proc cell_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Checks the scan flops and returns 1 when the chains are stitched.
proc scan_flops_stitched {block settings_files} {
  set flops [all_flops $block]
  set scan [scan_flops $block]
  if {![llength $scan]} {
    if {[setting_calls $settings_files swap_scan_flops]} {
      item FAIL scan_flops "the flow swaps flops for scan flops, but none of the [llength $flops] flops is an SDFH"
      item FAIL chains "no scan flops"
    } else {
      item OPEN scan_flops "no scan stage in the flow yet, [llength $flops] flops"
      item OPEN chains "no scan stage in the flow yet"
    }
    return 0
  }
  set plain {}
  foreach inst $flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength $plain]} {
    item FAIL scan_flops "[llength $plain] of [llength $flops] flops are not SDFH: [join [lrange $plain 0 4] {, }]"
  } else {
    item PASS scan_flops "[llength $scan] of [llength $flops] flops are SDFH"
  }

  if {![stitched $scan]} {
    if {[setting_calls $settings_files stitch_scan_chains]} {
      item FAIL chains "the flow stitches chains, but no SI pin of the [llength $scan] scan flops is connected"
    } else {
      item OPEN chains "chains are not stitched yet"
    }
    return 0
  }
  return 1
}

proc scan_port_count {block} {
  set ports 0
  while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
    incr ports
  }
  return $ports
}

if {$level eq "emb_slice"} {
  set core [$block getCoreArea]

  # SLICE UTILIZATION
  # The floorplan database holds the synthesized netlist before any buffer or
  # scan change, so it gives the outline's own figure.
  set target_utilization 53.0
  if {$floorplan_path eq "" || ![file readable $floorplan_path]} {
    item FAIL floorplan_utilization "no floorplan database at '$floorplan_path'"
  } else {
    set floorplan_block [open_database $floorplan_path]
    set floorplan_core [$floorplan_block getCoreArea]
    lassign [cell_areas $floorplan_block] cells macros
    # The start counts the scan swap, since every plain flop becomes an SDFH
    # one site wider before the first placement.
    set site_width 0.054
    set row_height 0.27
    set flops 0
    foreach inst [$floorplan_block getInsts] {
      if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr flops
      }
    }
    set scan_growth [expr {$flops * 5 * $site_width * $row_height}]
    set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
    set utilization [expr {100.0 * ($cells + $scan_growth + $macros) / $core_area}]
    set figure [format "%.1f%% (cells %.0f um2 with %.0f um2 of scan swap, macros %.0f um2, core %.0f um2)" \
      $utilization [expr {$cells + $scan_growth}] $scan_growth $macros $core_area]
    if {abs($utilization - $target_utilization) <= 1.0} {
      item PASS floorplan_utilization $figure
    } else {
      item FAIL floorplan_utilization "$figure, outside $target_utilization% +- 1"
    }
  }
  lassign [cell_areas $block] cells macros
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  item PASS placed_utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2), reported only" \
    [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros]

  # MACROS
  set macros {}
  set cell_x 0.0
  set cell_y 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$master getType] eq "CORE" && [placed $inst]} {
      set box [$inst getBBox]
      set cell_x [expr {$cell_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set cell_y [expr {$cell_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr cell_count
    }
  }
  set unplaced {}
  set outside {}
  foreach inst $macros {
    if {![placed $inst]} {
      lappend unplaced [$inst getName]
    } elseif {![contains $core {*}[lmap edge {xMin yMin xMax yMax} {[$inst getBBox] $edge}]]} {
      lappend outside "[$inst getName] [box_um [$inst getBBox]]"
    }
  }
  if {[llength $macros] != 4} {
    item FAIL macros_placed "[llength $macros] macros, 4 expected"
  } elseif {[llength $unplaced]} {
    item FAIL macros_placed "not placed: [join $unplaced {, }]"
  } else {
    item PASS macros_placed "4 of 4 macros placed"
  }
  if {[llength $outside]} {
    item FAIL macros_in_core "outside the core [box_um $core]: [join $outside {, }]"
  } elseif {[llength $macros]} {
    item PASS macros_in_core "[llength $macros] macros inside the core [box_um $core]"
  } else {
    item FAIL macros_in_core "no macros"
  }
  set overlapping {}
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] < [$second getName] &&
          [overlaps [$first getBBox] [[$second getBBox] xMin] [[$second getBBox] yMin] [[$second getBBox] xMax] [[$second getBBox] yMax]]} {
        lappend overlapping "[$first getName] and [$second getName]"
      }
    }
  }
  if {[llength $overlapping]} {
    item FAIL macros_overlap "overlapping: [join $overlapping {, }]"
  } elseif {[llength $macros]} {
    item PASS macros_overlap "no two of [llength $macros] macros overlap"
  } else {
    item FAIL macros_overlap "no macros"
  }

  # The pin edge of a macro is the edge of its placed outline that every
  # signal pin touches. It faces the logic when the centre of the placed
  # standard cells lies beyond that edge, on the side the pins face.
  if {!$cell_count || ![llength $macros]} {
    item FAIL macro_orientation "[llength $macros] macros, $cell_count placed standard cells"
  } else {
    set cell_x [expr {$cell_x / $cell_count}]
    set cell_y [expr {$cell_y / $cell_count}]
    set wrong {}
    set faces {}
    foreach inst $macros {
      set box [$inst getBBox]
      set touched {west 1 east 1 south 1 north 1}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        dict set touched west [expr {[dict get $touched west] && [$pin xMin] == [$box xMin]}]
        dict set touched east [expr {[dict get $touched east] && [$pin xMax] == [$box xMax]}]
        dict set touched south [expr {[dict get $touched south] && [$pin yMin] == [$box yMin]}]
        dict set touched north [expr {[dict get $touched north] && [$pin yMax] == [$box yMax]}]
      }
      set edges [dict keys [dict filter $touched value 1]]
      if {[llength $edges] != 1} {
        lappend wrong "[$inst getName] has no single pin edge"
        continue
      }
      set edge [lindex $edges 0]
      set toward [dict get {west {$cell_x < [$box xMin]} east {$cell_x > [$box xMax]}
        south {$cell_y < [$box yMin]} north {$cell_y > [$box yMax]}} $edge]
      lappend faces "[$inst getName] [$inst getOrient] $edge"
      if {![expr $toward]} {
        lappend wrong "[$inst getName] [$inst getOrient] has its pins on the $edge edge"
      }
    }
    set centre [format "cell centre (%.1f, %.1f) um" [um $cell_x] [um $cell_y]]
    if {[llength $wrong]} {
      item FAIL macro_orientation "pin edge turned away from the $centre: [join $wrong {, }]"
    } else {
      item PASS macro_orientation "pin edges face the $centre: [join $faces {, }]"
    }
  }

  # SLICE PINS
  # Ports lie on the top and right edges, which the top turns to face its
  # island: the west lanes, requests and returned rows on the top edge and
  # the crossbar, configuration, BIST and test ports on the right one.
  set north_patterns {lookup_* pooled_* request_* row_*}
  set misplaced {}
  set farthest 0.0
  set ports [signal_ports]
  foreach bterm $ports {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set wanted east
    foreach pattern $north_patterns {
      if {[string match $pattern $name]} {
        set wanted north
      }
    }
    if {$edge ne $wanted} {
      lappend misplaced "$name [expr {$edge eq {} ? {unplaced} : "on the $edge edge"}], $wanted expected"
      continue
    }
    if {$edge eq "north"} {
      set distance [um [expr {[$die xMax] - ([$box xMin] + [$box xMax]) / 2}]]
    } else {
      set distance [um [expr {[$die yMax] - ([$box yMin] + [$box yMax]) / 2}]]
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  if {![llength $ports]} {
    item FAIL pins_inner_edges "no signal ports"
  } elseif {[llength $misplaced]} {
    item FAIL pins_inner_edges "[llength $misplaced] of [llength $ports] ports off their inner edge: [join [lrange $misplaced 0 4] {, }]"
  } else {
    item PASS pins_inner_edges [format "%d ports on the top and right edges by interface, farthest %.1f um from the north-east corner" \
      [llength $ports] $farthest]
  }

  set supply_layers {}
  set supply_shapes 0
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      lappend supply_layers "no $net port"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_shapes
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend supply_layers "$net on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {[llength $supply_layers] || !$supply_shapes} {
    item FAIL supply_pins "[lsort -unique $supply_layers], $supply_shapes shapes"
  } else {
    item PASS supply_pins "$supply_shapes VDD and VSS pin shapes, all on M6"
  }
  pin_layers M6
  check_routing_settings $settings_files M6

  # SLICE SCAN
  if {[scan_flops_stitched $block $settings_files]} {
    set chain_count 8
    set ports [scan_port_count $block]
    if {$ports != $chain_count} {
      item FAIL chains "$ports scan_in ports, $chain_count chains expected"
    } else {
      set indices {}
      for {set index 0} {$index < $chain_count} {incr index} {
        lappend indices $index
      }
      set scan_count [llength [scan_flops $block]]
      lassign [chain_lengths $block $indices {} [expr {2 * $scan_count + 100}]] status lengths
      if {$status ne "ok"} {
        item FAIL chains $lengths
      } else {
        lassign [spread $lengths] shortest longest
        set total [tcl::mathop::+ {*}[lmap {index result} $lengths {lindex $result 0}]]
        set figure "$chain_count chains of $shortest to $longest flops, $total of $scan_count scan flops"
        if {$longest - $shortest > 2} {
          item FAIL chains "$figure, more than two apart"
        } elseif {$total != $scan_count} {
          item FAIL chains "$figure, [expr {$scan_count - $total}] scan flops on no chain"
        } else {
          item PASS chains $figure
        }
        check_latches $block $lengths
      }
    }
  }
}

if {$level eq "scaup_emb"} {
  # DIE
  set aspect [expr {$die_width / $die_height}]
  set figure [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
  if {abs($aspect / 1.4 - 1.0) <= 0.02} {
    item PASS die_aspect $figure
  } else {
    item FAIL die_aspect "$figure, outside 1.4:1 +- 2%"
  }

  # SLICE RING
  # Slice k sits in grid cell {column row} with its port corner at the island.
  set ring {
    0 {0 0 R0} 1 {1 0 R0} 2 {2 0 MY} 3 {2 1 MY}
    4 {2 2 R180} 5 {1 2 R180} 6 {0 2 MX} 7 {0 1 MX}
  }
  set slices {}
  set ring_errors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "emb_slice"} {
      continue
    }
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index] || ![dict exists $ring $index] || [dict exists $slices $index]} {
      lappend ring_errors "unexpected slice [$inst getName]"
      continue
    }
    dict set slices $index $inst
    lassign [dict get $ring $index] column row orient
    set box [$inst getBBox]
    set at_column [expr {int(3 * ([$box xMin] + [$box xMax]) / 2 / [$die dx])}]
    set at_row [expr {int(3 * ([$box yMin] + [$box yMax]) / 2 / [$die dy])}]
    if {![placed $inst] || $at_column != $column || $at_row != $row || [$inst getOrient] ne $orient} {
      lappend ring_errors "slice $index [$inst getOrient] in cell ($at_column, $at_row), $orient in ($column, $row) expected"
    }
  }
  if {[dict size $slices] != 8} {
    lappend ring_errors "[dict size $slices] slices, 8 expected"
  }
  if {[llength $ring_errors]} {
    item FAIL slice_ring [join $ring_errors {, }]
  } else {
    item PASS slice_ring "8 slices in ring order SW, S, SE, E, NE, N, NW, W as R0 R0 MY MY R180 R180 MX MX"
  }

  # CHANNELS
  set channels {}
  dict for {index inst} $slices {
    lassign [dict get $ring $index] column row
    set box [$inst getBBox]
    if {$column == 0} {
      lappend channels [list "slice $index to west edge" [expr {[$box xMin] - [$die xMin]}]]
    }
    if {$column == 2} {
      lappend channels [list "slice $index to east edge" [expr {[$die xMax] - [$box xMax]}]]
    }
    if {$row == 0} {
      lappend channels [list "slice $index to south edge" [expr {[$box yMin] - [$die yMin]}]]
    }
    if {$row == 2} {
      lappend channels [list "slice $index to north edge" [expr {[$die yMax] - [$box yMax]}]]
    }
    dict for {other other_inst} $slices {
      lassign [dict get $ring $other] other_column other_row
      set other_box [$other_inst getBBox]
      if {$other_row == $row && $other_column == $column + 1} {
        lappend channels [list "slices $index and $other" [expr {[$other_box xMin] - [$box xMax]}]]
      }
      if {$other_column == $column && $other_row == $row + 1} {
        lappend channels [list "slices $index and $other" [expr {[$other_box yMin] - [$box yMax]}]]
      }
    }
  }
  set wide {}
  set widest 0
  foreach channel $channels {
    lassign $channel name width
    set widest [expr {max($widest, $width)}]
    if {$width > 12 * $dbu || $width < 0} {
      lappend wide [format "%s %.3f um" $name [um $width]]
    }
  }
  if {[llength $channels] != 20} {
    item FAIL channels "[llength $channels] channels found, 20 expected"
  } elseif {[llength $wide]} {
    item FAIL channels "over 12 um or overlapping: [join $wide {, }]"
  } else {
    item PASS channels [format "20 channels, widest %.3f um" [um $widest]]
  }

  # CELL-FREE CHANNELS
  # The two horizontal channels between the slice rows, over the ring's
  # width, and the two vertical channels between the slice columns, over the
  # ring's height
  set column_edges {}
  set row_edges {}
  dict for {index inst} $slices {
    lassign [dict get $ring $index] column row
    set box [$inst getBBox]
    dict lappend column_edges $column [$box xMin] [$box xMax]
    dict lappend row_edges $row [$box yMin] [$box yMax]
  }
  set free_channels {}
  if {[dict size $column_edges] == 3 && [dict size $row_edges] == 3} {
    set ring_left [tcl::mathfunc::min {*}[dict get $column_edges 0]]
    set ring_right [tcl::mathfunc::max {*}[dict get $column_edges 2]]
    set ring_bottom [tcl::mathfunc::min {*}[dict get $row_edges 0]]
    set ring_top [tcl::mathfunc::max {*}[dict get $row_edges 2]]
    foreach lower {0 1} {
      set upper [expr {$lower + 1}]
      lappend free_channels [list "columns $lower and $upper" \
        [tcl::mathfunc::max {*}[dict get $column_edges $lower]] $ring_bottom \
        [tcl::mathfunc::min {*}[dict get $column_edges $upper]] $ring_top]
      lappend free_channels [list "rows $lower and $upper" \
        $ring_left [tcl::mathfunc::max {*}[dict get $row_edges $lower]] \
        $ring_right [tcl::mathfunc::min {*}[dict get $row_edges $upper]]]
    }
  }
  if {[llength $free_channels] != 4} {
    item FAIL channel_cells "the ring's columns and rows were not found"
  } else {
    set intruders {}
    foreach channel $free_channels {
      lassign $channel name left bottom right top
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $left $bottom $right $top]} {
          lappend intruders "[$inst getName] [box_um [$inst getBBox]] in the channel between $name"
        }
      }
    }
    if {[llength $intruders]} {
      item FAIL channel_cells "[llength $intruders] cells in channels that stay free: [join [lrange $intruders 0 4] {, }]"
    } else {
      item PASS channel_cells "no cell in the channels between the slice columns and rows"
    }
  }

  # KEEP-OUT
  set keepout_half [expr {20 * $dbu}]
  set keepout_x [expr {[$die xMin] + [$die dx] * 0.4}]
  set keepout_y [expr {[$die yMin] + [$die dy] * 0.5}]
  set keepout [list [expr {round($keepout_x - $keepout_half)}] [expr {round($keepout_y - $keepout_half)}] \
    [expr {round($keepout_x + $keepout_half)}] [expr {round($keepout_y + $keepout_half)}]]
  set keepout_text [format "keep-out (%.3f %.3f %.3f %.3f)" {*}[lmap value $keepout {um $value}]]

  set covering {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [contains [$blockage getBBox] {*}$keepout]} {
      lappend covering [box_um [$blockage getBBox]]
    }
  }
  if {[llength $covering]} {
    item PASS keepout_blockage "$keepout_text covered by placement blockage [lindex $covering 0]"
  } else {
    item FAIL keepout_blockage "no hard placement blockage covers the $keepout_text"
  }

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
      lappend inside "[$inst getName] [box_um [$inst getBBox]]"
    }
  }
  if {[llength $inside]} {
    item FAIL keepout_cells "[llength $inside] instances overlap the $keepout_text: [join [lrange $inside 0 4] {, }]"
  } else {
    item PASS keepout_cells "no instance overlaps the $keepout_text"
  }

  set unblocked {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [contains $box {*}$keepout]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend unblocked $layer_name
    }
  }
  if {[llength $unblocked]} {
    item FAIL keepout_routing "no routing obstruction covers the keep-out on [join $unblocked { }]"
  } else {
    item PASS keepout_routing "routing obstructions over the keep-out on M1 to M7"
  }

  # The bump list gives pad centres, and the pad size comes from the grid script.
  set bumps_path [expr {[info exists ::env(CHECK_BUMPS)] ? $::env(CHECK_BUMPS) : ""}]
  set pad ""
  foreach path $settings_files {
    if {[file readable $path]} {
      set handle [open $path]
      regexp -line {^\s*set bump_pad\s+([0-9.]+)\s*$} [read $handle] -> pad
      close $handle
    }
  }
  if {$bumps_path eq "" || ![file readable $bumps_path]} {
    item FAIL keepout_bumps "no bump list at '$bumps_path', the flow has not written one"
  } elseif {$pad eq ""} {
    item FAIL keepout_bumps "no 'set bump_pad' in the flow settings, so the pad size is unknown"
  } else {
    set handle [open $bumps_path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set half_pad [expr {$pad / 2.0 * $dbu}]
    set bumps 0
    set bad {}
    set unparsed {}
    foreach line [lrange $lines 1 end] {
      if {![regexp {^\s*(\w+)\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*$} $line -> net x y] ||
          ![string is double -strict $x] || ![string is double -strict $y]} {
        lappend unparsed $line
        continue
      }
      incr bumps
      set x [expr {$x * $dbu}]
      set y [expr {$y * $dbu}]
      lassign $keepout left bottom right top
      if {$x + $half_pad > $left && $x - $half_pad < $right && $y + $half_pad > $bottom && $y - $half_pad < $top} {
        lappend bad "$net at ([um $x], [um $y])"
      }
    }
    if {[lindex $lines 0] ne "net,x_um,y_um" || [llength $unparsed]} {
      item FAIL keepout_bumps "unparsed lines in $bumps_path: [join [lrange [concat [list [lindex $lines 0]] $unparsed] 0 2] { | }]"
    } elseif {!$bumps} {
      item FAIL keepout_bumps "no bumps in $bumps_path"
    } elseif {[llength $bad]} {
      item FAIL keepout_bumps "[llength $bad] of $bumps bump pads ($pad um) touch the $keepout_text: [join [lrange $bad 0 4] {, }]"
    } else {
      item PASS keepout_bumps "$bumps bump pads of $pad um, none in the $keepout_text"
    }
  }

  # TOP PINS
  set sides {
    west {lookup_* pooled_*}
    east {request_* row_*}
    south {tck tms tdi tdo trst_n scan_* test_mode clk rst_n}
  }
  dict for {side patterns} $sides {
    set members 0
    set wrong {}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          incr members
          set edge [pin_edge $bterm]
          if {$edge ne $side} {
            lappend wrong "$name [expr {$edge eq {} ? {unplaced} : "on the $edge edge"}]"
          }
          break
        }
      }
    }
    if {!$members} {
      item FAIL pins_$side "no port matches [join $patterns { }]"
    } elseif {[llength $wrong]} {
      item FAIL pins_$side "[llength $wrong] of $members ports off the $side edge: [join [lrange $wrong 0 4] {, }]"
    } else {
      item PASS pins_$side "$members ports ([join $patterns { }]) on the $side edge"
    }
  }
  pin_layers M7
  check_routing_settings $settings_files M7

  # TOP SCAN
  # Unit chains 0 to 7 pass through every slice and chains 8 to 11 hold the
  # top's own flops, each set equal within two flops.
  if {[scan_flops_stitched $block $settings_files]} {
    set slice_path [expr {[info exists ::env(CHECK_SLICE_DB)] ? $::env(CHECK_SLICE_DB) : ""}]
    set chain_count 12
    set ports [scan_port_count $block]
    if {$ports != $chain_count} {
      item FAIL chains "$ports scan_in ports, $chain_count chains expected"
    } elseif {$slice_path eq "" || ![file readable $slice_path]} {
      item FAIL chains "no slice database at '$slice_path' for the slice chain lengths"
    } else {
      set slice_block [open_database $slice_path]
      set slice_indices {0 1 2 3 4 5 6 7}
      lassign [chain_lengths $slice_block $slice_indices {} 100000] status slice_results
      set slice_lengths {}
      if {$status eq "ok"} {
        dict for {index result} $slice_results {
          dict set slice_lengths $index [lindex $result 0]
        }
        lassign [chain_lengths $block {0 1 2 3 4 5 6 7 8 9 10 11} $slice_lengths 100000] status lengths
      } else {
        set lengths "slice database: $slice_results"
      }
      if {$status ne "ok"} {
        item FAIL chains $lengths
      } else {
        set unit [dict remove $lengths 8 9 10 11]
        lassign [spread $unit] unit_short unit_long
        lassign [spread [dict remove $lengths 0 1 2 3 4 5 6 7]] own_short own_long
        set hops [lsort -unique [lmap {index result} $unit {llength [lindex $result 1]}]]
        set figure "chains 0-7 of $unit_short to $unit_long flops through $hops slices, chains 8-11 of $own_short to $own_long flops"
        if {$hops ne "8" || $unit_long - $unit_short > 2 || $own_long - $own_short > 2} {
          item FAIL chains "$figure, each set must be equal within two and pass 8 slices"
        } else {
          item PASS chains $figure
        }
        check_latches $block $lengths
      }
    }
  }
}

# SUPPLIES
# Every supply pin of every instance, macros and slices included, is on a
# supply net of its own kind.
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$supply_pins == 0} {
  item FAIL supplies "no supply pins found"
} elseif {[llength $unconnected]} {
  item FAIL supplies "[llength $unconnected] of $supply_pins supply pins not on a supply net of their kind: [join [lrange $unconnected 0 4] {, }]"
} else {
  item PASS supplies "$supply_pins supply pins on VDD or VSS"
}

finish
