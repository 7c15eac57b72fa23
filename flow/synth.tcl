# Partition synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate, and flatten unless clock gates go into named modules only
# The clockgate pass gates only whole modules of a selection, so a level that
# gates some modules keeps its hierarchy until the gates are in.
set gated_modules [env_var_or_empty CLOCK_GATE_MODULES]
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {[llength $gated_modules]} {
  synth -run :fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

# Stop on memories left as flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map to generic gates
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Name flops after the registers they drive
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Gate clocks of enabled registers
# The test enable is tied low here and moved to scan_en by the scan stage.
if {[llength $gated_modules]} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) \
    {*}[lmap module $gated_modules {string cat * $module *}]
  flatten
  opt_clean
} else {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
}

# Map flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
