# ASAP7 LEF
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $kit_vts {
  read_lef $kit_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $kit_macros {
  read_lef $kit_dir/lef/$macro.lef
}
