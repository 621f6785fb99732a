set build $::env(EMB_BUILD)
read_db $build/global_route.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $build/reports
detailed_route \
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
# The ASAP7 technology LEF has no antenna rules and the library no diode, so there is nothing for
# repair_antennas to do. The check still runs, and a violation stops the stage.
set antennas [check_antennas -report_file $build/reports/antennas.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

write_db $build/route.odb
