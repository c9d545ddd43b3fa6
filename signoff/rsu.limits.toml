kind = "block"
kit = "asap7"
cells = 60000

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "sol_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# lane-normalized cycles for a point seen in four targets: about 256 at four lanes
[[goal]]
figure = "lane_cycles_per_point"
value = "bench_cycles_per_point * bench_lanes"
max = 1126

# unit outline at RTL freeze: four slices at 62% starting utilization, the spine strip, channel and port bands
[[goal]]
figure = "die_area_um2"
max = 175628
