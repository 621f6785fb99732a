# SLOW AND FAST LIBERTY
# From the clock tree on, setup is repaired at SS and hold at SS and FF in
# one session, each corner with the slice's own view of it. Cell libraries
# are read first for their ps and fF.
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts [expr {[info exists ::env(EMB_VT)] ? $::env(EMB_VT) : "LVT RVT"}]
set kit_tag [string map {VT ""} [lindex $kit_vts 0]]
source $kit_dir/liberty_suppressions.tcl

define_corners slow fast
foreach {corner tag view} [list slow SS $::env(SLICE_LIB) fast FF $::env(SLICE_FAST_LIB)] {
  foreach vt $kit_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $view
}

proc report_corners {title} {
  puts "$title (ps)"
  foreach scene {slow fast} {
    puts [format "  %-4s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
}
