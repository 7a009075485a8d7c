# Sampler partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram7_64x256 = 3.0

# Outline at RTL freeze: the core that holds the synthesized partition at 54%
# utilization, 153.846 x 104.490 um, with a 1.08 um margin (die 16,638 um2)
[[goal]]
figure = "die_area_um2"
max = 16700
