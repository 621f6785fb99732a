source flow/common/liberty.tcl
set build $::env(EMB_BUILD)
read_db $build/pdn.odb
read_sdc constraints/emb_slice/func.sdc
source flow/common/rc.tcl

# GLOBAL PLACEMENT
# Synthesis buffers go first, since the placer's timing repair buffers by distance instead.
remove_buffers
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
write_db $build/global_place.odb
