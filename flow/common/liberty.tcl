# ASAP7 LIBERTY
# Flavours from EMB_VT (the first is the primary one) and the corner from EMB_CORNER (SS, TT or FF).
# Cell libraries are read first, so that the session keeps their ps and fF units.
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts [expr {[info exists ::env(EMB_VT)] ? $::env(EMB_VT) : "LVT RVT"}]
set kit_corner [expr {[info exists ::env(EMB_CORNER)] ? $::env(EMB_CORNER) : "SS"}]
set kit_macros {fakeram_256x128 fakeram7_256x32}
set kit_tag [string map {VT ""} [lindex $kit_vts 0]]
source $kit_dir/liberty_suppressions.tcl

foreach vt $kit_vts {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib.gz
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}

# The fakeram views are typical only and serve every corner.
foreach macro $kit_macros {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
