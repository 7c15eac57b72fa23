# Recombiner top of release 1.3, synthesis of the patched copy

include $(dir $(DESIGN_CONFIG))/../../flow/fbr_top/config.mk

# Sources from the patched copy
ECO_SOURCE := $(PROJECT_ROOT)/build/eco1/source
export VERILOG_FILES = $(ECO_SOURCE)/rtl/fbr_pkg.sv \
                       $(ECO_SOURCE)/rtl/common/fbr_clock_gate.sv \
                       $(ECO_SOURCE)/rtl/common/fbr_reset_sync.sv \
                       $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
