# Synthesis partition, placed once in the recombiner top
kind = "block"
kit = "asap7"
cells = 56000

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
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# Outline at RTL freeze: 231.66 x 90.18 um, the outline that 46% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 20892
