# The transition at the clock pin that clocks the register, or nothing for a clock gate
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# {clock {early late}} for the transition edge at the vertex
proc latencies {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      set key "$clock $side"
      dict set found $key [expr {[dict exists $found $key] ? [tcl::mathfunc::$side $time [dict get $found $key]] : $time}]
    }
    $paths finish
  }
  set result {}
  foreach clock [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]] {
    if {[dict exists $found "$clock min"] && [dict exists $found "$clock max"]} {
      dict set result $clock [list [dict get $found "$clock min"] [dict get $found "$clock max"]]
    }
  }
  return $result
}

# REGISTER CLOCK ARRIVALS
# One line for each clock pin of a register or SRAM and each clock that reaches it, with the early
# and late latency of the edge that clocks it.
set arrivals [open $out/arrivals.txt w]
puts $arrivals "# mode $mode corner $corner: clock kind level early_ps late_ps pin"
set counted 0
set skipped 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    incr skipped
    continue
  }
  set name [get_full_name $pin]
  set level [level_of $name]
  set kind [expr {[string match fakeram* [get_name [[$pin instance] cell]]] ? "macro" : "register"}]
  dict for {clock times} [latencies $vertex $edge] {
    lassign $times early late
    puts $arrivals [format "%s %s %s %.2f %.2f %s" $clock $kind $level \
      [sta::time_sta_ui $early] [sta::time_sta_ui $late] $name]
    incr counted
  }
}
close $arrivals
puts "FLAT arrivals: $counted clock pins written, $skipped without a clocking edge"

# TOOL VIEW
# OpenSTA's own skew counts only pairs with a path between them and mixes early and late derates.
sta::redirect_file_begin $out/clock_latency.rpt
report_clock_latency -clocks [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
