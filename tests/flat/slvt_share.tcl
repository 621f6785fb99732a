lassign $argv limit top_netlist slice_netlist
set flavours {SL SLVT L LVT R RVT}
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

# {module {cell count}} for every module of a structural netlist
proc read_netlist {path} {
  set modules {}
  set module ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(;]+)} $line -> module]} {
      dict set modules $module {}
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell instance]} {
      if {$cell in {module input output inout wire assign reg supply0 supply1 tri}} continue
      set counts [dict get $modules $module]
      dict incr counts $cell
      dict set modules $module $counts
    }
  }
  close $channel
  return $modules
}

set modules {}
foreach path [list $top_netlist $slice_netlist] {
  if {![file exists $path]} {
    problem "no $path"
    continue
  }
  set found [read_netlist $path]
  if {![dict size $found]} {
    problem "no module in $path"
  }
  set modules [dict merge $modules $found]
}

# {LVT n RVT n SLVT n macro n physical n} of one module's own cells, and its lower modules. Taps,
# fill, decap and SRAM macros are counted apart and stay out of the share.
proc own_counts {module} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 macro 0 physical 0]
  set lower {}
  dict for {cell count} [dict get $::modules $module] {
    if {[dict exists $::modules $cell]} {
      dict incr lower $cell $count
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr counts physical $count
    } elseif {[string match fakeram* $cell]} {
      dict incr counts macro $count
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
      dict incr counts [dict get $::flavours $suffix] $count
    } else {
      problem "$module: $count instances of $cell, which is no ASAP7 cell, macro or module"
    }
  }
  return [list $counts $lower]
}

proc unit_counts {module} {
  lassign [own_counts $module] counts lower
  dict for {child copies} $lower {
    dict for {key value} [unit_counts $child] {
      dict incr counts $key [expr {$copies * $value}]
    }
  }
  return $counts
}

proc row {name counts} {
  set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  set share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
  puts [format "%-22s %9d %9d %9d %9d %7.1f%% %7d" $name [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts SLVT] $cells $share [dict get $counts macro]]
  return [list $cells $share]
}

if {![llength $problems]} {
  foreach module {scaup_emb emb_slice} {
    if {![dict exists $modules $module]} {
      problem "no module $module in the netlists"
    }
  }
}
if {![llength $problems]} {
  puts [format "%-22s %9s %9s %9s %9s %8s %7s" level LVT RVT SLVT cells SLVT macros]
  foreach module [lsort [dict keys $modules]] {
    lassign [own_counts $module] counts lower
    lassign [row $module $counts] cells share
    if {$share > $limit} {
      puts "NOTE $module alone is over $limit%"
    }
    dict for {child copies} $lower {
      puts [format "%-22s holds %d x %s" "" $copies $child]
    }
  }
  lassign [row "unit (scaup_emb)" [unit_counts scaup_emb]] cells share
  if {$cells == 0} {
    problem "no standard cells counted"
  } elseif {$share > $limit} {
    problem [format "SLVT is %.1f%% of the unit's %d cells, over %s%%" $share $cells $limit]
  }
}

if {[llength $problems]} {
  puts "SLVT SHARE FAIL: [llength $problems] problems"
  exit 1
}
puts "SLVT SHARE PASS"
