# fpu_tile: the specification's limits for the hardened FPU tile

kind = "block"
kit  = "asap7"

# Planned size of one tile is about 18,000 instances. The ceiling below is
# twice that, because synthesis settings alone move the count by half.
cells = 36000

[limits]
# 2% static drop per rail is shared between the levels: 0.8% tile, 1.2% top.
ir_drop_pct = 0.8

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Clocks, by mode. The first entry that matches binds.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Die outline, fixed at RTL freeze: the measured tile at 72% utilization in a
# 1:2 outline (31.32 x 62.64 um).
[[goal]]
figure = "die_area_um2"
max    = 1961.9
