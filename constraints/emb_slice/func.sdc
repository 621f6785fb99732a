set clk_period 1176

source constraints/emb_slice/clocks.sdc

# Functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: no test muxes
set_case_analysis 0 [get_ports test_mode]

source constraints/emb_slice/drivers.sdc
source constraints/emb_slice/loads.sdc
source constraints/emb_slice/ocv.sdc
source constraints/emb_slice/ports.sdc
