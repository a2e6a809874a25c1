# Zapatawren-RAE cluster top: the specification's limits

kind = "block"
kit  = "asap7"

# Twice the spine's estimate of 16,000 cells; the size check allows 1.5 times this.
cells = 32000

[limits]
# 3% static drop per rail, shared: 2.0% in the cluster, 1.0% inside each engine.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Core interfaces
[[timing.port]]
name      = "core_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

# Network port
[[timing.port]]
name      = "net_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency, from the bench's workload run
[[goal]]
figure = "bench_put_cycles"
max    = 9

[[goal]]
figure = "bench_faa_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_faa_same_address_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_outbound_latency_cycles"
max    = 5

[[goal]]
figure = "bench_inbound_latency_cycles"
max    = 5

[[goal]]
figure = "bench_latency_spread_cycles"
max    = 0

# Outline at RTL freeze: eight engines of 183 x 124.74 um in two rows of
# four, channels under 10 um, and the spine band between them
[[goal]]
figure = "die_area_um2"
max    = 238358
