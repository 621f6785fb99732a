set limit [lindex $argv 0]
set files [lrange $argv 1 end]
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

proc show {value} {
  return [format %.1f $value]
}

if {![llength $files]} {
  problem "no arrival file given"
}
foreach file $files {
  if {![file exists $file]} {
    problem "no $file"
    continue
  }
  set channel [open $file]
  set header [gets $channel]
  if {![regexp {^# mode (\S+) corner (\S+):} $header -> mode corner]} {
    problem "$file: no header line"
    close $channel
    continue
  }

  # {{clock kind} {{latency early late level pin} ...}}. The latency is taken midway between the
  # early and late arrival, which takes the OCV derates out again.
  set sinks {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(\S+) (register|macro) (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> clock kind level early late pin]} {
      problem "$file line $number not read: $line"
      continue
    }
    set key [list $clock $kind]
    dict lappend sinks $key [list [expr {($early + $late) / 2.0}] $early $late $level $pin]
  }
  close $channel

  puts "$mode mode, $corner corner"
  if {![dict exists $sinks {clk register}]} {
    problem "$corner: no register clocked by clk in $file"
  }
  foreach clock [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]] {
    if {![dict exists $sinks [list $clock register]]} continue
    set registers [lsort -real -index 0 [dict get $sinks [list $clock register]]]
    set first [lindex $registers 0]
    set last [lindex $registers end]
    set spread [expr {[lindex $last 0] - [lindex $first 0]}]
    set early [tcl::mathfunc::min {*}[lmap entry $registers {lindex $entry 1}]]
    set late [tcl::mathfunc::max {*}[lmap entry $registers {lindex $entry 2}]]
    puts "$clock: [llength $registers] registers, insertion delay [show [lindex $first 0]] to [show [lindex $last 0]] ps,\
      spread [show $spread] ps ([show $early] to [show $late] ps with OCV)"

    # By level
    set levels {}
    foreach entry $registers {
      dict lappend levels [lindex $entry 3] [lindex $entry 0]
    }
    puts [format "  %-22s %9s %9s %9s %9s" level registers "min (ps)" "max (ps)" "spread"]
    foreach level [lsort [dict keys $levels]] {
      set times [dict get $levels $level]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "  %-22s %9d %9s %9s %9s" $level [llength $times] [show $low] [show $high] [show [expr {$high - $low}]]]
    }

    # Earliest and latest registers; the first of each list make the worst pair
    puts "  earliest:"
    foreach entry [lrange $registers 0 4] {
      puts "    [show [lindex $entry 0]]  [lindex $entry 4]"
    }
    puts "  latest:"
    foreach entry [lreverse [lrange $registers end-4 end]] {
      puts "    [show [lindex $entry 0]]  [lindex $entry 4]"
    }
    if {[dict exists $sinks [list $clock macro]]} {
      set macros [lsort -real -index 0 [dict get $sinks [list $clock macro]]]
      puts "  [llength $macros] SRAM clock pins (not in the spread): [show [lindex $macros 0 0]] to [show [lindex $macros end 0]] ps"
    }

    # OpenSTA's own worst pair, taken only over registers with a path between them
    set tool_view [file join [file dirname $file] clock_latency.rpt]
    if {[file exists $tool_view]} {
      set channel [open $tool_view]
      set current ""
      while {[gets $channel line] >= 0} {
        if {[regexp {^Clock (\S+)$} $line -> current]} continue
        if {$current ne $clock} continue
        if {[regexp {^\s*(-?[0-9.]+) source latency (\S+)} $line -> -> source]} continue
        if {[regexp {^\s*(-?[0-9.]+) target latency (\S+)} $line -> -> target]} continue
        if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew$} $line -> value check]} {
          puts "  OpenSTA $check skew $value ps (OCV, uncertainty and CRPR in): $source -> $target"
        }
      }
      close $channel
    }

    if {$clock eq "clk"} {
      set slice_counts [lsort -unique [lmap level [dict keys $levels] {
        if {$level eq "top"} continue
        llength [dict get $levels $level]
      }]]
      if {![dict exists $levels top] || [llength [dict keys $levels]] < 2} {
        problem "$corner: clk reaches registers at [llength [dict keys $levels]] levels only"
      } elseif {[llength $slice_counts] != 1} {
        problem "$corner: the slice copies hold different numbers of clk registers ($slice_counts)"
      }
      if {$spread > $limit} {
        problem "$corner: clk spread [show $spread] ps is over $limit ps,\
          [lindex $first 4] at [show [lindex $first 0]] against [lindex $last 4] at [show [lindex $last 0]]"
      }
    }
  }
}

if {[llength $problems]} {
  puts "CLOCK SKEW FAIL: [llength $problems] problems"
  exit 1
}
puts "CLOCK SKEW PASS"
