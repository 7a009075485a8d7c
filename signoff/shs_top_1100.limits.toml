# Sampler top, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
# Static drop shared out as 2.25% here and 0.75% in a partition for this grade
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Quad requests, west edge
[[timing.port]]
name = "qreq_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Results, south edge
[[timing.port]]
name = "qres_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# AHB-Lite registers, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# L1 raw-depth port, notch edge
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

# Metadata miss and fill, notch edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28 = 1.0

[[goal]]
figure = "bench_quads_per_1000_cycles"
min = 980

[[goal]]
figure = "bench_hit_latency_cycles"
max = 14

[[goal]]
figure = "bench_miss_added_cycles"
max = 8

# Outline of the 1.0 GHz part, which the grade keeps
[[goal]]
figure = "die_area_um2"
max = 175000
