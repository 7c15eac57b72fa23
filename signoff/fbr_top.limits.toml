# Recombiner top level, with four band partitions and one synthesis partition
kind = "block"
kit = "asap7"
cells = 16000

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

# Band inputs from the adjacent converter interfaces
[[timing.port]]
name = "band*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Configuration stream, both directions
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Acknowledge stream, both directions
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Wideband output toward the acquisition memory writer
[[timing.port]]
name = "wb_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_output_samples_per_cycle"
min = 2.0

# Outline at RTL freeze: 385.776 x 193.22 um, from the partitions, 12-um channels and the 2:1 ratio
[[goal]]
figure = "die_area_um2"
max = 74540
