# PARASITIC ESTIMATES
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells that the flow never picks: sub-unit drives, the scan flops (placed by swap only), the clock
# gates (instantiated in RTL) and DFFHQx4, which has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
