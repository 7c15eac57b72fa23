include = ["signoff/fbr_top.limits.toml", "flow/fbr_top/bumps.toml"]
design = "design.json"

[files]
synth = "build/fbr_top/orfs/results/asap7/fbr_top/base/1_2_yosys.v"
odb = "build/fbr_top/final/final.odb"
gds = "build/fbr_top/final/final.gds"

# Acknowledge taken at the first edge that sees rst_n low, which the main
# bench's model cannot plan
[[extra_bench]]
top = "ack_reset_edge_tb"
files = ["tests/ack_reset_edge_tb.sv"]
plusargs = ["+test=taken", "+test=held"]

[[mode]]
name = "func"
sdc = ["flow/constraints/fbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fbr_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, released by the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, "u_synth/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement. The RTL joins each band chain straight to the synthesis partition's scan input, where the layout passes it through an eighth of the top's flops and two lockup latches, so those partition pins are rewired too. With scan_en low the partition ignores them."

[[macro]]
name = "fbr_band"
lef = "build/fbr_top/views/fbr_band.lef"
gds = "build/fbr_band/final/final.gds"
lib = { slow = "build/fbr_top/views/fbr_band_slow.lib", typical = "build/fbr_top/views/fbr_band_typical.lib", fast = "build/fbr_top/views/fbr_band_fast.lib" }

[[macro]]
name = "fbr_synth"
lef = "build/fbr_top/views/fbr_synth.lef"
gds = "build/fbr_synth/final/final.gds"
lib = { slow = "build/fbr_top/views/fbr_synth_slow.lib", typical = "build/fbr_top/views/fbr_synth_typical.lib", fast = "build/fbr_top/views/fbr_synth_fast.lib" }

# Clock and reset pins, driven like every other input
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Scan ports, with the shift budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Functional ports in mode shift, with the budgets of mode func
[[timing.port]]
name = "band*"
modes = ["shift"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Lockup latches where the chains cross a partition edge
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stage puts where a chain crosses a partition edge, on the launching side's clock"

# Acknowledge fields that the interface fixes at zero
[[allow]]
what = "constant_output"
names = ["ack_data[1]", "ack_data[2]", "ack_data[3]", "ack_data[4]", "ack_data[5]",
         "ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[9]", "ack_data[10]", "ack_data[11]",
         "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]"]
reason = "bits 15:1 of every acknowledge word are zero"

# Scan inputs in mode func
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held low in mode func, so every scan flop takes its D input and the chains carry no data"

# Release 1.4: the top's own cells at the sign-off workload at least 10% under
# release 1.3's 6.300 mW (specification, section Power at the sign-off workload)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 5.670
