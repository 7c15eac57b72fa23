# Band partition, placed four times in the recombiner top
kind = "block"
kit = "asap7"
cells = 38000

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x28 = 1.5

# Outline at RTL freeze: 75.6 x 75.6 um, the outline that 55% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 5716
