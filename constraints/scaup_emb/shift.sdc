set clk_period 10000

source constraints/scaup_emb/clocks.sdc

# Scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: reset synchronizer bypassed, test muxes selected
set_case_analysis 1 [get_ports test_mode]

source constraints/scaup_emb/drivers.sdc
source constraints/scaup_emb/loads.sdc
source constraints/scaup_emb/ocv.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]
source constraints/scaup_emb/west.sdc
source constraints/scaup_emb/east.sdc
source constraints/scaup_emb/tap.sdc
source constraints/scaup_emb/scan.sdc
source constraints/scaup_emb/crossings.sdc
