kind = "block"
kit = "asap7"

# Ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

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

[[timing.clock]]
name = "tck"
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

# West edge: dispatcher and tensor cluster
[[timing.port]]
name = ["lookup_*", "pooled_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# East edge: collective engine
[[timing.port]]
name = ["request_*", "row_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.64]

# South edge: TAP
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3% at 1.25 times the workload power is 2.4% at the workload power: 2.0% here, 0.4% in each slice
[limits]
ir_drop_pct = 2.0

# Sustained workload: cycles per pooled lookup in each slice, against 32 / POOL_LANES
[[goal]]
figure = "pool_rate_ratio"
value = "bench_slice_cycles_per_lookup * bench_pool_lanes / 32"
max = 1.10

# Isolated miss, lookup_valid at the west pin to request_valid at the east pin
[[goal]]
figure = "bench_request_latency_cycles"
max = 9
