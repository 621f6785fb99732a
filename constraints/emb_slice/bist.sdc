set clk_period 1176

source constraints/emb_slice/clocks.sdc

# BIST runs with the slice in functional mode: the collar paths are timed as functional paths
set_case_analysis 0 [get_ports scan_en]
# BIST runs without the test muxes
set_case_analysis 0 [get_ports test_mode]

source constraints/emb_slice/drivers.sdc
source constraints/emb_slice/loads.sdc
source constraints/emb_slice/ocv.sdc
source constraints/emb_slice/ports.sdc
