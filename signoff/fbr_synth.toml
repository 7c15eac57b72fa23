include = "signoff/fbr_synth.limits.toml"
design = "designs/fbr_synth.json"

[files]
synth = "build/fbr_synth/results/asap7/fbr_synth/base/1_2_yosys.v"
odb = "build/fbr_synth/final/final.odb"
gds = "build/fbr_synth/final/final.gds"

# Datapath gate, with the outputs held while the partition is drained and after
# a reset, a lone valid frame, and every output steady over the falling edge,
# which the main bench does not see because it reads wb_data only while
# wb_valid is high
[[extra_bench]]
top = "synth_gate_tb"
files = ["tests/synth_gate_tb.sv"]
plusargs = ["+test=hold", "+test=lone", "+test=reset"]

[[mode]]
name = "func"
sdc = ["flow/constraints/fbr_synth.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fbr_synth.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Scan ports in mode shift, 2 ns on each side of the 10-ns shift cycle
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Partition budgets (specification, section Partition budgets): each group
# takes the time that the top used outside it in the assembled design, plus
# up to 50 ps, and leaves the partition what its own path needs. The write
# bus (cfg_sel, cfg_addr, cfg_data), which the top times over two cycles,
# keeps the ordinary budget.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sub_first"
modes = ["func"]
input_ns = [0.02, 0.33]

[[timing.port]]
name = "sub*_valid"
modes = ["func"]
input_ns = [0.02, 0.33]

[[timing.port]]
name = "sub*_i*"
modes = ["func"]
input_ns = [0.02, 0.33]

[[timing.port]]
name = "sub*_q*"
modes = ["func"]
input_ns = [0.02, 0.33]

[[timing.port]]
name = "cfg_valid"
modes = ["func"]
input_ns = [0.02, 0.42]

[[timing.port]]
name = "synth_set*"
modes = ["func"]
input_ns = [0.02, 0.28]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.31]

[[timing.port]]
name = "syn_*"
modes = ["func"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = "cfg_ready"
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "cfg_done"
modes = ["func"]
output_ns = [0.0, 0.64]

# Release 1.4: standard cells at the sign-off workload at least 10% under
# release 1.3's 19.930 mW (specification, section Power at the sign-off workload)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.937
