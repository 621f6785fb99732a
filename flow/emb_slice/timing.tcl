source flow/common/liberty.tcl
set build $::env(EMB_BUILD)
set mode $::env(EMB_MODE)
read_db $build/place.odb
read_sdc constraints/emb_slice/$mode.sdc
source flow/common/rc.tcl
estimate_parasitics -placement

# SUMMARY
puts "Mode $mode, corner $kit_corner, placed, ideal clocks"
report_worst_slack -max
report_tns -max
report_worst_slack -min
check_setup

# WORST PATHS BY GROUP
# Startpoints and endpoints are named by their first two levels of hierarchy (a port by its bus), so
# that each row points at the RTL that owns the path.
proc path_group {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set levels [lrange [split $name /] 0 end-2]
  if {![llength $levels]} {
    return "emb_slice"
  }
  return [join [lrange $levels 0 1] /]
}

set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set start [[[$path_end path] start_path] pin]
  set key "[path_group $start] -> [path_group [$path_end pin]]"
  set slack [$path_end slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
puts [format "%-70s %9s %11s" "start -> end" endpoints "worst (ps)"]
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
  lassign $value count worst
  puts [format "%-70s %9d %11.1f" $key $count [sta::time_sta_ui $worst]]
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
