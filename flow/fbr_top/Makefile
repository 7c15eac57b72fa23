# Recombiner top flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
BUILD := $(PROJECT_DIR)/build/fbr_top
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -threads 4 -exit
FLOW_VARIANT ?= base

# Partition databases, or stand-ins until the partitions are placed
BAND_DB ?= $(firstword $(wildcard $(PROJECT_DIR)/build/fbr_band/results/asap7/fbr_band/base/4_place.odb) \
  $(BUILD)/standin/fbr_band.odb)
SYNTH_PART_DB ?= $(firstword $(wildcard $(PROJECT_DIR)/build/fbr_synth/results/asap7/fbr_synth/base/4_place.odb) \
  $(BUILD)/standin/fbr_synth.odb)

CORNERS := slow typical fast
VIEWS := $(foreach level,fbr_band fbr_synth,$(BUILD)/views/$(level).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/views/$(level)_$(corner).lib))
SYNTH_DB := $(BUILD)/orfs/results/asap7/fbr_top/$(FLOW_VARIANT)/1_synth.odb

.PHONY: all standin views synth floorplan power bumps place drop cts route eco final wells clean FORCE
all: place bumps

# Partition stand-ins
standin: $(BUILD)/standin/fbr_band.odb $(BUILD)/standin/fbr_synth.odb
$(BUILD)/standin/%.odb: $(FLOW_DIR)/partition_standin.tcl $(FLOW_DIR)/kit.tcl
	mkdir -p $(LOGS)
	cd $(PROJECT_DIR) && LEVEL=$* $(OPENROAD) $(FLOW_DIR)/partition_standin.tcl 2>&1 | tee $(LOGS)/standin_$*.log

# Partition views, one corner per session
define views_rule
$(BUILD)/views/$(1)_%.lib: $(2) $(FLOW_DIR)/partition_views.tcl $(FLOW_DIR)/kit.tcl
	mkdir -p $(LOGS)
	cd $(PROJECT_DIR) && LEVEL=$(1) CORNER=$$* DATABASE=$(2) $(OPENROAD) $(FLOW_DIR)/partition_views.tcl 2>&1 | tee $(LOGS)/views_$(1)_$$*.log
$(BUILD)/views/$(1).lef $(BUILD)/views/$(1).chains $(BUILD)/views/$(1).latency: $(BUILD)/views/$(1)_slow.lib
endef
$(eval $(call views_rule,fbr_band,$(BAND_DB)))
$(eval $(call views_rule,fbr_synth,$(SYNTH_PART_DB)))
views: $(VIEWS)

# Synthesis, with the partitions as black boxes
# The stock flow runs one job at a time, because under -j its two targets
# 1_2_yosys.v and 1_2_yosys.sdc start two Yosys runs that write mem.json at
# once (a half-written mem.json stopped CI's synthesis of the top).
synth: $(SYNTH_DB)
$(SYNTH_DB): $(VIEWS) $(wildcard $(PROJECT_DIR)/rtl/top/*.sv) $(FLOW_DIR)/config.mk \
    $(PROJECT_DIR)/flow/synth.tcl $(PROJECT_DIR)/flow/constraints/fbr_top.func.sdc
	mkdir -p $(LOGS)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(BUILD)/orfs \
	  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=4 \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*" synth 2>&1 | tee $(LOGS)/synth.log

# Floorplan and power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(SYNTH_DB) $(FLOW_DIR)/floorplan.tcl
	cd $(PROJECT_DIR) && SYNTH_DB=$(SYNTH_DB) $(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

power: $(BUILD)/power.odb
$(BUILD)/power.odb: $(BUILD)/floorplan.odb $(FLOW_DIR)/power.tcl
	cd $(PROJECT_DIR) && $(OPENROAD) $(FLOW_DIR)/power.tcl 2>&1 | tee $(LOGS)/power.log

bumps: $(FLOW_DIR)/bumps.toml
$(FLOW_DIR)/bumps.toml: $(BUILD)/power.odb $(FLOW_DIR)/bump_sites.tcl
	cd $(PROJECT_DIR) && $(OPENROAD) $(FLOW_DIR)/bump_sites.tcl 2>&1 | tee $(LOGS)/bumps.log

# Scan, placement and placed timing
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/power.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_swap.tcl \
    $(FLOW_DIR)/scan_stitch.tcl $(PROJECT_DIR)/flow/spares.tcl $(PROJECT_DIR)/flow/constraints/fbr_top.func.sdc $(BUILD)/views/fbr_band.chains
	cd $(PROJECT_DIR) && $(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/place.log

# Static drop with the memories' power in the partitions
drop: $(BUILD)/reports/drop_VDD.rpt
$(BUILD)/reports/drop_VDD.rpt: $(BUILD)/place.odb $(FLOW_DIR)/drop.tcl
	cd $(PROJECT_DIR) && $(OPENROAD) $(FLOW_DIR)/drop.tcl 2>&1 | tee $(LOGS)/drop.log

# Partition views with the clock latency folded into their arcs. The views
# step gives a latency file beside a routed partition's views. Until then a
# stand-in view is written from the partition's database, with the latency
# given here in ps (corner, minimum, mean, maximum).
BACK_END_OPENROAD := openroad -no_init -threads 6 -exit
FBR_BAND_LATENCY ?= slow 270 300 330 fast 165 180 200
FBR_SYNTH_LATENCY ?= slow 380 430 480 fast 230 260 290
latency_dir = $(if $(wildcard $(BUILD)/views/$(1).latency),$(BUILD)/views,$(BUILD)/standin/views)
export BAND_VIEW_DIR := $(call latency_dir,fbr_band)
export SYNTH_VIEW_DIR := $(call latency_dir,fbr_synth)
LATENCY_VIEWS := $(foreach corner,slow fast,$(BAND_VIEW_DIR)/fbr_band_$(corner).lib \
  $(SYNTH_VIEW_DIR)/fbr_synth_$(corner).lib)

define latency_rule
$(BUILD)/standin/views/$(1).latency: FORCE
	mkdir -p $$(@D)
	echo "$(2)" | cmp -s - $$@ || echo "$(2)" > $$@
$(BUILD)/standin/views/$(1)_%.lib: $(BUILD)/standin/views/$(1).latency $(3) $(FLOW_DIR)/latency_views.tcl \
    $(FLOW_DIR)/latency.tcl $(FLOW_DIR)/kit.tcl
	mkdir -p $(LOGS)
	cd $(PROJECT_DIR) && LEVEL=$(1) CORNER=$$* DATABASE=$(3) $(BACK_END_OPENROAD) $(FLOW_DIR)/latency_views.tcl 2>&1 | tee $(LOGS)/latency_views_$(1)_$$*.log
endef
$(eval $(call latency_rule,fbr_band,$(FBR_BAND_LATENCY),$(BAND_DB)))
$(eval $(call latency_rule,fbr_synth,$(FBR_SYNTH_LATENCY),$(SYNTH_PART_DB)))

# Clock tree, balanced to the partitions' latency, and post-tree repair
CORNER_FILES := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/latency.tcl $(LATENCY_VIEWS) \
  $(BAND_VIEW_DIR)/fbr_band.latency $(SYNTH_VIEW_DIR)/fbr_synth.latency
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/place.odb $(FLOW_DIR)/cts.tcl $(PROJECT_DIR)/flow/scan_hold.tcl $(CORNER_FILES) \
    $(PROJECT_DIR)/flow/constraints/fbr_top.func.sdc
	cd $(PROJECT_DIR) && $(BACK_END_OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Global and detailed routing, fill, extraction and routed timing
# The detailed route of the top took four hours at six threads and 2 h 15
# at ten, so this stage, which runs after both partitions, takes twelve of
# the fifteen cores; the thread count stays fixed, since the router's
# result depends on it.
ROUTE_OPENROAD := openroad -no_init -threads 12 -exit
ECO_OPENROAD := openroad -no_init -threads 14 -exit
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/cts.odb $(FLOW_DIR)/route.tcl $(CORNER_FILES)
	cd $(PROJECT_DIR) && $(ROUTE_OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/route.log

# Repair what is left of setup, hold and slew on the routed top. With
# nothing to repair, eco.odb is a copy of route.odb.
# The router goes over the whole top again here, whose first pass took 22
# minutes at six threads, so this stage runs at fourteen.
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/route.odb $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/vt_recovery.tcl \
    $(FLOW_DIR)/clock_trim.tcl $(CORNER_FILES) \
    $(PROJECT_DIR)/flow/constraints/fbr_top.func.sdc
	mkdir -p $(BUILD)/reports
	cd $(PROJECT_DIR) && LEVEL=fbr_top ECO_DATABASE=$(BUILD)/route.odb ECO_OUTPUT=$(BUILD)/eco \
	  ECO_REPORT=$(BUILD)/reports/eco.rpt $(ECO_OPENROAD) $(PROJECT_DIR)/flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# The assembled design, streamed with the kit's cells and the partitions'
# own GDS. EMPTY_PARTITIONS=1 streams a partition whose GDS is missing as an
# empty cell, and the GDS is then incomplete.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL := $(BUILD)/final
BAND_GDS ?= $(PROJECT_DIR)/build/fbr_band/final/final.gds
SYNTH_GDS ?= $(PROJECT_DIR)/build/fbr_synth/final/final.gds
EMPTY_PARTITIONS ?= 0
MEMORIES := fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64
final: $(FINAL)/final.gds $(FINAL)/final.odb $(FINAL)/final.def $(FINAL)/final.v $(FINAL)/final.spef
$(FINAL)/final.gds: $(BUILD)/eco.odb $(FLOW_DIR)/gds.py $(wildcard $(BAND_GDS) $(SYNTH_GDS))
	mkdir -p $(FINAL)
	klayout -zz -r $(FLOW_DIR)/gds.py \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(BUILD)/views/fbr_band.lef $(BUILD)/views/fbr_synth.lef" \
	  -rd kit_gds="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd def_file=$(BUILD)/eco.def \
	  -rd design=fbr_top \
	  -rd partitions="fbr_band=$(BAND_GDS) fbr_synth=$(SYNTH_GDS)" \
	  -rd empty_partitions=$(EMPTY_PARTITIONS) \
	  -rd empty_cells="$(MEMORIES)" \
	  -rd out_file=$@ 2>&1 | tee $(LOGS)/gds.log

$(FINAL)/final.%: $(BUILD)/eco.odb
	mkdir -p $(FINAL)
	cp $(BUILD)/eco.$* $@

# N-well taps of the streamed design, partitions included
wells: $(FINAL)/final.gds
	$(PYTHON_EXE) $(FLOW_DIR)/wells.py $(FINAL)/final.gds 2>&1 | tee $(LOGS)/wells.log

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/views $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb
