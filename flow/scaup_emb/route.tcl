set build $::env(TOP_BUILD)
read_db $build/groute.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports
# A trial can stop the router early with TOP_ROUTE_END_ITER, to see the
# rest of the flow on a route that is not clean yet.
set end_iteration [expr {[info exists ::env(TOP_ROUTE_END_ITER)] ? $::env(TOP_ROUTE_END_ITER) : 64}]
detailed_route \
  -droute_end_iter $end_iteration \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set report [open $build/reports/route_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "Detailed route: $markers violations left"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# repair_antennas has nothing to do. The check still runs, and a violation
# stops the stage.
set antennas [check_antennas -report_file $build/reports/antennas.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

write_db $build/route.odb
