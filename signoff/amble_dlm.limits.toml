kind = "block"
kit = "ihp-sg13g2"

# twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 137.5 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

# register clock, 20 MHz
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample input
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# equalizer control outputs
[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.6]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# frame throughput
[[goal]]
figure = "bench_frame_cycles"
max = 1536

[[goal]]
figure = "bench_dropped_frames"
max = 0

# leveling latency
[[goal]]
figure = "bench_leveling_latency_cycles"
max = 2400

# outline at RTL freeze, 54% starting utilization, 2092.25 by 1394.83 um
[[goal]]
figure = "die_area_um2"
max = 2918400
