# SLOW AND FAST LIBERTY
# From the clock tree on, setup is repaired at SS and hold at SS and FF in one session. Flavours come
# from EMB_VT as in the one-corner sessions, and cell libraries are read first for their ps and fF.
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts [expr {[info exists ::env(EMB_VT)] ? $::env(EMB_VT) : "LVT RVT"}]
set kit_macros {fakeram_256x128 fakeram7_256x32}
set kit_tag [string map {VT ""} [lindex $kit_vts 0]]
source $kit_dir/liberty_suppressions.tcl

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $kit_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The fakeram views are typical only and serve both corners.
  foreach macro $kit_macros {
    read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
  }
}
