set clk_period 1176

source constraints/emb_slice/clocks.sdc

# At-speed capture: flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# At-speed capture: test muxes selected
set_case_analysis 1 [get_ports test_mode]

source constraints/emb_slice/drivers.sdc
source constraints/emb_slice/loads.sdc
source constraints/emb_slice/ocv.sdc
source constraints/emb_slice/ports.sdc
