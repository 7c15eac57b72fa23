# Dewas-FBR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := fbr_band fbr_synth fbr_top
PARTITIONS := fbr_band fbr_synth
SIGNOFF_JOBS ?= 4

.PHONY: eco-source eco-model-test eco-bench eco-synth eco-final signoff-fbr_top_eco1 ci-eco
.PHONY: all model-test cases bench formal partitions fbr_band fbr_synth top place early floorplan-check layout-checks ci-signoff ci \
  final partitions-final $(addsuffix -final,$(PARTITIONS)) top-views top-final signoff signoff-levels \
  $(addprefix signoff-,$(LEVELS)) signoff-scripts \
  flat-timing clock-skew slvt-share floorplan-check-final spare-faults scan-shift idle-power four-state wells handoff gds-picture clean
all: bench place

# Reference model and bench
model-test:
	python3 model/test_model.py

cases:
	python3 model/cases.py

bench: cases
	bash tb/run.sh

# Partition write bus rule, proved on the decoder
# sby's exit code covers a failed, undecided or timed-out task, and the status
# files are read as well, so that a task that never ran also fails.
FORMAL_DIR := build/formal
formal:
	mkdir -p $(FORMAL_DIR)
	sby -f -j 2 --prefix $(FORMAL_DIR)/cfg_bus formal/cfg_bus.sby
	for task in prove cover; do \
	  grep -q '^PASS ' $(FORMAL_DIR)/cfg_bus_$$task/status || { echo "FORMAL FAIL cfg_bus $$task"; exit 1; }; \
	  echo "FORMAL PASS cfg_bus $$task"; \
	done

# Partitions, through placement
partitions: fbr_band fbr_synth

fbr_band fbr_synth:
	$(MAKE) -C flow LEVEL=$@ place

# Top, through placement
top: partitions
	$(MAKE) -C flow/fbr_top place

place: top

# Placed databases held to the floorplan and scan targets
floorplan-check:
	for level in $(PARTITIONS); do $(MAKE) -C flow LEVEL=$$level check || exit 1; done
	openroad -no_init -threads 4 -exit flow/fbr_top/check_floorplan.tcl

# Floorplan check against a placed band with a cluster removed, then moved
spare-faults: fbr_band
	bash tests/spare_faults.sh

# Constraints and taps of every level before routing
early:
	signoff run signoff/fbr_band.toml --early build/fbr_band/results/asap7/fbr_band/base/4_place.odb \
	  --out build/signoff/fbr_band.early -j $(SIGNOFF_JOBS)
	signoff run signoff/fbr_synth.toml --early build/fbr_synth/results/asap7/fbr_synth/base/4_place.odb \
	  --out build/signoff/fbr_synth.early -j $(SIGNOFF_JOBS)
	signoff run signoff/fbr_top.toml --early build/fbr_top/place.odb \
	  --out build/signoff/fbr_top.early -j $(SIGNOFF_JOBS)

# Sign-off checks that need only the sources, on the cases just written
ci-signoff: bench
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$$level.ci -j $(SIGNOFF_JOBS) || exit 1; \
	done

# Placement of every level, then its checks
layout-checks: place
	$(MAKE) floorplan-check
	$(MAKE) spare-faults
	$(MAKE) early

# Everything that CI runs; with -j the sign-off checks and the layout run side by side
ci: model-test bench formal ci-signoff layout-checks eco-model-test ci-eco

# Every level to GDS, partitions first
# The top's views are written in a make run of their own, because the top's
# makefile chooses its latency files when it is read.
TOP_DATABASES := BAND_DB=$(CURDIR)/build/fbr_band/final/final.odb \
  SYNTH_PART_DB=$(CURDIR)/build/fbr_synth/final/final.odb

partitions-final: $(addsuffix -final,$(PARTITIONS))

$(addsuffix -final,$(PARTITIONS)):
	$(MAKE) -C flow -f backend.mk LEVEL=$(@:-final=) final

top-views: partitions-final
	$(MAKE) -C flow/fbr_top views $(TOP_DATABASES)

top-final: top-views
	$(MAKE) -C flow/fbr_top final bumps $(TOP_DATABASES)

final: top-final

# Full sign-off of every level, the project's own checks, then the hand-off
# files. With make -j the partitions' sign-off runs while the top is built,
# and the top's beside the project's checks. Every step runs, and the target
# fails at the end if any of them failed. The hand-off comes last, because
# it takes the levels' drop reports.
SIGNOFF_PARALLEL ?= 4
signoff:
	failed=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-levels signoff-scripts || failed=1; \
	$(MAKE) handoff || failed=1; \
	exit $$failed

# The release whose top is signed off: 1.3 by default, the metal-only change
# of release 1.2's routed top, or 1.2 itself (make signoff RELEASE=1.2).
RELEASE ?= 1.3
ifeq ($(RELEASE),1.2)
TOP_LEVEL := fbr_top
TOP_TARGET := top-final
TOP_RESULT := build/fbr_top/final
TOP_RTL := rtl
TOP_BENCH := tb/fbr_tb.sv
TOP_CASES := tests/cases
TOP_FOUR_STATE_BENCH := tests/four_state_tb.sv
TOP_SPARES_USED :=
TOP_CHAIN_REPORT := build/fbr_top/reports/scan_chains.rpt
TOP_SOURCE :=
else ifeq ($(RELEASE),1.3)
TOP_LEVEL := fbr_top_eco1
TOP_TARGET := eco-final
TOP_RESULT := build/eco1/final
TOP_RTL := build/eco1/source/rtl
TOP_BENCH := build/eco1/source/tb/fbr_tb.sv
TOP_CASES := build/eco1/source/tests/cases
TOP_FOUR_STATE_BENCH := build/eco1/source/tests/four_state_tb.sv
TOP_SPARES_USED := build/eco1/final/spares_used.txt
TOP_CHAIN_REPORT := build/eco1/final/scan_chains.rpt
TOP_SOURCE := eco-source
else
$(error RELEASE is 1.2 or 1.3, not $(RELEASE))
endif

signoff-levels: signoff-fbr_band signoff-fbr_synth signoff-$(TOP_LEVEL)

signoff-fbr_band: fbr_band-final
signoff-fbr_synth: fbr_synth-final
signoff-fbr_top: top-final
# Each level's figures go to runs/signoff.csv
$(addprefix signoff-,$(LEVELS)):
	signoff run signoff/$(patsubst signoff-%,%,$@).toml --out build/signoff/$(patsubst signoff-%,%,$@) -j $(SIGNOFF_JOBS) --record

# Project checks of the assembled design, which signoff does not make
signoff-scripts: $(TOP_TARGET) $(TOP_SOURCE)
	$(MAKE) -k flat-timing clock-skew slvt-share floorplan-check-final scan-shift idle-power four-state wells

# Flat timing of the assembled design, both modes at SS and FF
flat-timing:
	TOP_NETLIST=$(TOP_RESULT)/final.v TOP_SPEF=$(TOP_RESULT)/final.spef SPARES_USED=$(TOP_SPARES_USED) \
	  bash scripts/flat_timing.sh

# Clock arrival at every register and memory through the hierarchy, mode func
clock-skew:
	status=0; for corner in slow fast; do \
	  CORNER=$$corner TOP_NETLIST=$(TOP_RESULT)/final.v TOP_SPEF=$(TOP_RESULT)/final.spef \
	    sta -no_init -threads 2 -exit scripts/clock_skew.tcl || status=1; \
	done; exit $$status

# SLVT share of the standard cells, bands counted four times
slvt-share:
	TOP_DB=$(TOP_RESULT)/final.odb openroad -no_init -threads 2 -exit scripts/slvt_share.tcl

# Routed databases held to the floorplan and scan targets
floorplan-check-final:
	status=0; for level in $(PARTITIONS); do \
	  LEVEL=$$level DATABASE=build/$$level/final/final.odb \
	    openroad -no_init -threads 2 -exit flow/check_floorplan.tcl || status=1; \
	done; \
	DATABASE=$(TOP_RESULT)/final.odb SPARES_USED=$(TOP_SPARES_USED) \
	  openroad -no_init -threads 2 -exit flow/fbr_top/check_floorplan.tcl || status=1; \
	exit $$status

# Scan shift through every chain of the assembled design's netlists
scan-shift:
	TOP_NETLIST=$(TOP_RESULT)/final.v TOP_CHAIN_REPORT=$(TOP_CHAIN_REPORT) bash tests/scan_shift.sh

# Standard-cell power of the idle run against the workload run
idle-power:
	TOP_NETLIST=$(TOP_RESULT)/final.v TOP_SPEF=$(TOP_RESULT)/final.spef BENCH=$(TOP_BENCH) CASE_ROOT=$(TOP_CASES) \
	  bash tests/idle_power.sh

# N-well taps of the merged top GDS, partitions included
wells:
	$(PYTHON_EXE) flow/fbr_top/wells.py $(TOP_RESULT)/final.gds

# No control output unknown after reset
four-state:
	FOUR_STATE_BENCH=$(TOP_FOUR_STATE_BENCH) bash tests/four_state.sh $(TOP_RTL)

# Hand-off views, constraints and reports of every level from its final files
HANDOFF_JOBS ?= 2
handoff:
	$(MAKE) -k -j $(HANDOFF_JOBS) -f flow/handoff/handoff.mk TOP_RESULT=$(TOP_RESULT) TOP_SIGNOFF=$(TOP_LEVEL) \
	  TOP_BENCH=$(TOP_BENCH) TOP_CASES=$(TOP_CASES) TOP_SPARES_USED=$(TOP_SPARES_USED)

# Picture of the routed top from its merged GDS, for a run record
gds-picture:
	$(if $(RUN),,$(error name the run, as in make gds-picture RUN=2026-12-25-full-pass))
	mkdir -p runs/$(RUN)
	$(PYTHON_EXE) flow/handoff/picture_gds.py $(TOP_RESULT)/final.gds runs/$(RUN)/fbr_top_gds.png
ifeq ($(RELEASE),1.3)
	$(PYTHON_EXE) flow/handoff/picture_gds.py $(TOP_RESULT)/final.gds runs/$(RUN)/fbr_top_eco_area.png \
	  --window 35,82,80,104.5 --width 1000
endif

# Release 1.3: the acknowledge phase bit as a metal-only change of the
# routed top of release 1.2. The patches in eco/ack_phase apply to a copy of
# the sources, so that rtl/ and the flow still rebuild release 1.2.
ECO_DIR := build/eco1
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(addprefix eco/ack_phase/,model.patch rtl.patch bench.patch four_state.patch)
ECO_FINAL := $(ECO_DIR)/final

# Copy the sources, apply the patches and write the copy's cases
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp tests/four_state_tb.sv $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ECO_SOURCE)/model/cases.py > $(ECO_DIR)/cases.log 2>&1 || { tail -n 20 $(ECO_DIR)/cases.log; exit 1; }

eco-model-test: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py

eco-bench: eco-source
	bash $(ECO_SOURCE)/tb/run.sh

# Synthesize the patched top, for the equivalence check of the changed layout
eco-synth: eco-source top-views
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/ack_phase/config.mk WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs \
	  FLOW_VARIANT=base NUM_CORES=4 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*" synth 2>&1 | tee $(ECO_DIR)/synth.log

# Wire the spares on the routed top of release 1.2, then stream the result
# with the kit's cells and the partitions' own GDS
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
eco-final: top-final
	mkdir -p $(ECO_FINAL) $(ECO_DIR)/reports
	ECO_START=build/fbr_top/final/final.odb ECO_OUTPUT=$(ECO_FINAL)/final ECO_REPORT=$(ECO_DIR)/reports/eco.rpt \
	  ECO_CHAIN_REPORT=build/fbr_top/reports/scan_chains.rpt \
	  BAND_VIEW_DIR=build/fbr_top/views SYNTH_VIEW_DIR=build/fbr_top/views \
	  openroad -no_init -threads 6 -exit eco/ack_phase/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	klayout -zz -r flow/fbr_top/gds.py \
	  -rd tech_file=$(ECO_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    build/fbr_top/views/fbr_band.lef build/fbr_top/views/fbr_synth.lef" \
	  -rd kit_gds="$(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd def_file=$(ECO_FINAL)/final.def \
	  -rd design=fbr_top \
	  -rd partitions="fbr_band=build/fbr_band/final/final.gds fbr_synth=build/fbr_synth/final/final.gds" \
	  -rd empty_partitions=0 \
	  -rd empty_cells="fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64" \
	  -rd out_file=$(ECO_FINAL)/final.gds 2>&1 | tee $(ECO_DIR)/gds.log

# The changed top's sign-off needs the patched sources and their synthesis
signoff-fbr_top_eco1: eco-final eco-synth
	signoff run signoff/fbr_top_eco1.toml --out build/signoff/fbr_top_eco1 -j $(SIGNOFF_JOBS) --record

# Design and bench of the changed top, on the patched copy alone
ci-eco: eco-source
	signoff run signoff/fbr_top_eco1.toml --only lock,design,bench --out build/signoff/fbr_top_eco1.ci -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
