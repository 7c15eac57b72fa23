# Recombiner top, synthesis

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VIEWS_DIR ?= $(PROJECT_ROOT)/build/fbr_top/views

export DESIGN_NAME = fbr_top
export DESIGN_NICKNAME = fbr_top
export PLATFORM = asap7
export CORNER = WC

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/fbr_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/fbr_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/fbr_reset_sync.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/fbr_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Partitions as hard macros
export SYNTH_BLACKBOXES = fbr_band fbr_synth
export ADDITIONAL_LEFS = $(VIEWS_DIR)/fbr_band.lef $(VIEWS_DIR)/fbr_synth.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/fbr_band_slow.lib $(VIEWS_DIR)/fbr_synth_slow.lib

# Leave adders to ABC. The kit's half-adder map builds the rounding
# increments of the output packing as ripple chains, which miss 888 ps.
export ADDER_MAP_FILE =

# Map for delay with LVT beside RVT. With RVT alone the decoder's input
# paths missed by 77 ps after the tree (an OR5x1 alone took 108 ps). RVT comes
# first, so the flops and clock buffers stay RVT, and SLVT is left to the
# partitions, which need it.
export ASAP7_USE_VT = RVT LVT
export ABC_AREA = 1

# Gate each alignment ring entry's clock, as the partitions gate theirs.
# The other words of the top stay on their clocks, because the enables of
# the acknowledge queue and the configuration buffer come from ports with
# 400 ps of input delay, which leave an early gate no setup time.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 4
export CLOCK_GATE_MODULES = fbr_top_align
