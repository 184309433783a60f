# Megapode-RMP channel partition, 1.2 GHz speed grade: the specification's limits
# The grade keeps the 1.125 GHz part's uncertainties, drop share, layers and outline, and shortens the main
# clock and the longest bounded delay to 833.33 ps.

kind = "block"
kit = "asap7"

# planned size, doubled: 7,600 cells at 48 copy tracker entries (first estimate 24,000)
cells = 16000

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

# a partition's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# SRAM power scaled with the clock from the 1.125 GHz figures
[power]
macro_mw = { fakeram7_256x32 = 1.6, fakeram7_64x28 = 0.64 }

# outline at RTL freeze: 66.528 x 96.12 um, which 52% utilization gives
[[goal]]
figure = "die_area_um2"
max = 6400
