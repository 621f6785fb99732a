lassign $argv run_folder modes corners
set unannotated_limit 0.05 ;# share of a level's drivers, loadless nets only
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# {section {paths {{slack start end} ...} starts N empty 0|1}} from the output of report_checks
proc sections {text} {
  set found {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^== (.+)$} $line -> section]} {
      dict set found $section [dict create paths {} starts 0 empty 0]
      set start ""
      set end ""
      continue
    }
    if {$section eq ""} continue
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict with found $section { incr starts }
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict with found $section { lappend paths [list $slack $start $end] }
    } elseif {[string match "No paths found.*" $line]} {
      dict set found $section empty 1
    }
  }
  return $found
}

set rows {}
foreach mode $modes {
  foreach corner $corners {
    set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
    set folder $run_folder/${mode}_$corner
    foreach file {session.log timing.rpt annotation.rpt} {
      if {![file exists $folder/$file]} {
        problem "$mode $corner: no $folder/$file"
      }
    }
    if {![file exists $folder/session.log] || ![file exists $folder/timing.rpt]} continue
    set log [read_file $folder/session.log]
    if {![regexp -line "^FLAT DONE $mode $corner\$" $log]} {
      problem "$mode $corner: the session did not finish, see $folder/session.log"
      continue
    }

    # A SPEF that does not match its netlist leaves the nets it names without parasitics.
    set mismatches [regexp -all -inline -line {^Warning \d+: \S+\.spef line \d+, .*$} $log]
    if {[llength $mismatches]} {
      problem "$mode $corner: [llength $mismatches] SPEF lines do not match the netlist, first: [lindex $mismatches 0]"
    }

    # Parasitics
    if {[file exists $folder/annotation.rpt]} {
      set levels 0
      foreach {-> level cells missing} [regexp -all -inline -line {^LEVEL (\S+) (\d+) (\d+)$} [read_file $folder/annotation.rpt]] {
        incr levels
        if {$cells == 0 || $missing > $unannotated_limit * $cells} {
          problem "$mode $corner: $level has $missing of $cells drivers without parasitics"
        }
      }
      if {$levels < 2} {
        problem "$mode $corner: no level table in $folder/annotation.rpt"
      }
    }

    # Slack
    set found [sections [read_file $folder/timing.rpt]]
    foreach check $checks {
      set row [list $mode $corner $check]
      foreach scope {ALL BOUNDARY} {
        set section "$scope $check"
        if {![dict exists $found $section]} {
          problem "$mode $corner: no section '$section' in $folder/timing.rpt"
          lappend row - 
          continue
        }
        set paths [dict get $found $section paths]
        set starts [dict get $found $section starts]
        if {[dict get $found $section empty] || $starts == 0} {
          problem "$mode $corner: no paths under '$section'"
          lappend row -
          continue
        }
        if {[llength $paths] != $starts} {
          problem "$mode $corner: '$section' holds $starts paths but [llength $paths] slacks were read"
          lappend row -
          continue
        }
        lassign [lindex [lsort -real -index 0 $paths] 0] worst start end
        lappend row $worst
        if {$worst < 0} {
          problem "$mode $corner $check: [string tolower $scope] slack $worst ps ($start -> $end)"
        }
        if {$scope eq "BOUNDARY"} {
          lappend row "$start -> $end"
        }
      }
      lappend rows $row
    }
  }
}

puts [format "%-8s %-6s %-6s %10s %10s  %s" mode corner check "all (ps)" "boundary" "worst boundary path"]
foreach row $rows {
  lassign $row mode corner check all boundary path
  puts [format "%-8s %-6s %-6s %10s %10s  %s" $mode $corner $check $all $boundary $path]
}
if {[llength $problems]} {
  puts "FLAT TIMING FAIL: [llength $problems] problems"
  exit 1
}
puts "FLAT TIMING PASS"
