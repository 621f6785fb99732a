set clk_period 1176

source constraints/emb_slice/clocks.sdc

# No case analysis, so that the view keeps the scan arcs for the top's shift mode. No input drivers,
# since write_timing_model would count the clock port's driver into every arc.
source constraints/emb_slice/ocv.sdc
