# Sampler partition, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
# Static drop shared out as 0.75% here and 2.25% at the top for this grade
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 0.909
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

# Outline of the 1.0 GHz part, which the grade keeps
[[goal]]
figure = "die_area_um2"
max = 16700
