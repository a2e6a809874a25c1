# Zapatawren-RAE engine partition: the specification's limits

kind = "block"
kit  = "asap7"

# Twice the engine's estimate of 26,000 cells; the size check allows 1.5 times this.
cells = 52000

[limits]
# 3% static drop per rail, shared: 1.0% inside the engine, 2.0% in the cluster.
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
# SRAM power estimates of the specification, per instance.
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_64x64 = 1.5 }

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Core interface
[[timing.port]]
name      = "core_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

# Throughput, from the bench's workload run
[[goal]]
figure = "bench_put_cycles"
max    = 9

[[goal]]
figure = "bench_faa_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_faa_same_address_interval_cycles"
max    = 2.0

# Outline at RTL freeze: 183 x 124.74 um, sized for 54% utilization of the
# routed engine
[[goal]]
figure = "die_area_um2"
max    = 22828
