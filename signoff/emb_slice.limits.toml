kind = "block"
kit = "asap7"

# Ceiling: twice the planned 25,000 cells of one slice
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3% at 1.25 times the workload power is 2.4% at the workload power: 0.4% here, 2.0% in the top
[limits]
ir_drop_pct = 0.4

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 2.0
