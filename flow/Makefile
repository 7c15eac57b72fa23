# Partition flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= fbr_band
FLOW_VARIANT ?= base
export LEVEL FLOW_VARIANT

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
RESULTS := $(PROJECT_DIR)/build/$(LEVEL)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
LOGS := $(PROJECT_DIR)/build/$(LEVEL)/logs/asap7/$(LEVEL)/$(FLOW_VARIANT)
OPENROAD := openroad -threads 6 -exit -no_init
STAGE_FILES := $(FLOW_DIR)/stage.tcl $(FLOW_DIR)/$(LEVEL)/plan.tcl

.PHONY: all synth floorplan scan place check clean FORCE
all: place check

# Synthesis is incremental in the stock flow, so it is asked every time
# The stock rule for 1_2_yosys.v and 1_2_yosys.sdc is not a grouped target,
# so under -j two Yosys runs can write mem.json at once, and one then reads
# it half written. The stock flow therefore runs one job at a time.
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: FORCE
	$(MAKE) -j1 -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(LEVEL)/config.mk synth
FORCE:

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_DIR)/floorplan.tcl $(STAGE_FILES)
	mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

scan: $(RESULTS)/3_scan.odb
$(RESULTS)/3_scan.odb: $(RESULTS)/2_floorplan.odb $(FLOW_DIR)/scan.tcl $(STAGE_FILES)
	$(OPENROAD) $(FLOW_DIR)/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

place: $(RESULTS)/4_place.odb
$(RESULTS)/4_place.odb: $(RESULTS)/3_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $(STAGE_FILES) \
    $(FLOW_DIR)/constraints/$(LEVEL).func.sdc
	$(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/4_place.log

check: $(RESULTS)/4_place.odb
	$(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LOGS)/5_check.log

clean:
	rm -rf $(PROJECT_DIR)/build/$(LEVEL)/*/asap7/$(LEVEL)/$(FLOW_VARIANT)
