# TEST PORTS
# The flow leaves scan_en and test_mode free, so that one session repairs the functional, capture and
# shift paths together (the scan links need hold repair). Both are static in every mode, so paths
# from them are not timed here. Sign-off holds them by case analysis.
proc free_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]
}

# STAGE SUMMARIES
proc report_corners {title} {
  puts "$title (ps)"
  foreach scene {slow fast} {
    puts [format "  %-4s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
}

# Logic cells only: taps, fill and decap are left out of the count.
proc report_cell_share {} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  puts [format "Cells: %d, area %.0f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
}
