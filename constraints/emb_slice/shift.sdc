set clk_period 10000

source constraints/emb_slice/clocks.sdc

# Scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test muxes selected
set_case_analysis 1 [get_ports test_mode]

source constraints/emb_slice/drivers.sdc
source constraints/emb_slice/loads.sdc
source constraints/emb_slice/ocv.sdc
source constraints/emb_slice/ports.sdc
