# Megapode-RMP top level, 1.2 GHz speed grade: the specification's limits
# The grade keeps the 1.125 GHz part's port budgets, uncertainties, drop shares, layers, outline and workload
# goals, and shortens the main clock and the longest bounded delay to 833.33 ps.

kind = "block"
kit = "asap7"

# planned size of the top's own logic, doubled: 28,300 cells (first estimate 15,000)
cells = 57000

[timing]
max_delay_ns = 0.83333

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ingress: the mesh stop is far away
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scheduler: adjacent neighbour
[[timing.port]]
name = "sch*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power scaled with the clock from the 1.125 GHz figures
[power]
macro_mw = { fakeram_256x64 = 2.667 }

# sustained workload with no migration active
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.9

# contention-free latency, ingress sample to scheduler sample, worst channel
[[goal]]
figure = "bench_latency_cycles"
max = 13

# the same latency on all four channels
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline at RTL freeze: 431.136 x 101.52 um, four partitions at 52% utilization and the west end
[[goal]]
figure = "die_area_um2"
max = 43800
