# smelt_fpu: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic is about 35,000 instances. The ceiling
# below is twice that, because synthesis settings alone move the count by half.
cells = 70000

[limits]
# 2% static drop per rail is shared between the levels: 1.2% top, 0.8% tile.
ir_drop_pct = 1.2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

# Ports in functional mode. Named entries come first, since the first match binds.
[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Reset and scan ports in functional mode.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Every port in scan shift, at 40% of the 10 ns shift period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Throughput and latency, from the testbench's FIGURE lines.
[[goal]]
figure = "bench_fma_per_cycle"
min    = 16.0

[[goal]]
figure = "gflops"
value  = "bench_fma_per_cycle * 2 / period_ns"
min    = 33.6

[[goal]]
figure = "bench_fma_latency_cycles"
max    = 14

[[goal]]
figure = "bench_ack_offset_cycles"
max    = 4

# Die outline, fixed at RTL freeze: the tile's outline at 72% utilization,
# eight tiles a row with 8 um channels, and a 2:1 outline (334.80 x 167.40 um).
[[goal]]
figure = "die_area_um2"
max    = 56045.6
