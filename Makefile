# Dewas-FBR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := fbr_band fbr_synth fbr_top
PARTITIONS := fbr_band fbr_synth
SIGNOFF_JOBS ?= 4

.PHONY: all model-test cases bench powerup-reset formal partitions fbr_band fbr_synth top place early floorplan-check layout-checks ci-signoff ci \
  final partitions-final $(addsuffix -final,$(PARTITIONS)) top-views top-final signoff signoff-levels \
  $(addprefix signoff-,$(LEVELS)) signoff-scripts \
  flat-timing clock-skew slvt-share floorplan-check-final spare-faults scan-shift idle-power full-load four-state wells power-breakdown handoff gds-picture clean
all: bench place

# Reference model and bench
model-test:
	python3 model/test_model.py

cases:
	python3 model/cases.py

bench: cases
	bash tb/run.sh

# Reset from a power-up state that the main bench cannot set
powerup-reset:
	bash tests/powerup_reset.sh

# Partition write bus rule, proved on the decoder
# sby's exit code covers a failed, undecided or timed-out task, and the status
# files are read as well, so that a task that never ran also fails.
FORMAL_DIR := build/formal

# Circular delay lines of the butterflies and the inverse transform, proved
# equal to the shift registers they replace. The wrong versions in
# tests/cases must fail, which shows that the proofs see a skipped
# or early entry. Each task runs in an sby of its own, because sby does not
# return the job slot of a solver that it stops after a counterexample, and
# the tasks queued behind it would then wait forever. Old task folders are
# removed first, so that a task that never ran has no status file.
CIRCULAR_RIGHT := butterfly_d8_related butterfly_d8_fill butterfly_d4_related butterfly_d4_fill \
  butterfly_d2_related butterfly_d1_related butterfly_d8_reach butterfly_d4_reach \
  ifft16_related ifft16_fill ifft16_reach
CIRCULAR_WRONG := butterfly_d8_skip butterfly_d8_prefetch butterfly_d4_skip ifft16_skip
CIRCULAR_SUMMARY := $(FORMAL_DIR)/circular_lines.txt

formal:
	mkdir -p $(FORMAL_DIR)
	sby -f -j 2 --prefix $(FORMAL_DIR)/cfg_bus formal/cfg_bus.sby
	for task in prove cover; do \
	  grep -q '^PASS ' $(FORMAL_DIR)/cfg_bus_$$task/status || { echo "FORMAL FAIL cfg_bus $$task"; exit 1; }; \
	  echo "FORMAL PASS cfg_bus $$task"; \
	done
	rm -rf $(FORMAL_DIR)/circular_lines_* $(CIRCULAR_SUMMARY)
	status=0; \
	for name in $(CIRCULAR_RIGHT); do \
	  if sby -f -j 2 --prefix $(FORMAL_DIR)/circular_lines_$${name%%_*} \
	       formal/circular_lines/$${name%%_*}.sby $${name#*_} && \
	     grep -q '^PASS ' $(FORMAL_DIR)/circular_lines_$$name/status; then \
	    echo "FORMAL PASS circular_lines $$name" | tee -a $(CIRCULAR_SUMMARY); \
	  else \
	    echo "FORMAL FAIL circular_lines $$name" | tee -a $(CIRCULAR_SUMMARY); status=1; \
	  fi; \
	done; \
	for name in $(CIRCULAR_WRONG); do \
	  if sby -f -j 2 --prefix $(FORMAL_DIR)/circular_lines_$${name%%_*} \
	       formal/circular_lines/$${name%%_*}.sby $${name#*_} && \
	     grep -q '^FAIL ' $(FORMAL_DIR)/circular_lines_$$name/status; then \
	    echo "FORMAL EXPECTED FAIL circular_lines $$name (wrong version)" | tee -a $(CIRCULAR_SUMMARY); \
	  else \
	    echo "FORMAL FAIL circular_lines $$name (wrong version not refuted)" | tee -a $(CIRCULAR_SUMMARY); status=1; \
	  fi; \
	done; \
	cat $(CIRCULAR_SUMMARY); \
	exit $$status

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
ci: model-test bench powerup-reset formal ci-signoff layout-checks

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
# fails at the end if any of them failed. The hand-off comes after them,
# because it takes the levels' drop reports, and the power breakdown last,
# because it takes the sign-off figures and the idle-power check's bench.
SIGNOFF_PARALLEL ?= 4
signoff:
	failed=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-levels signoff-scripts || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) power-breakdown || failed=1; \
	exit $$failed

TOP_RESULT := build/fbr_top/final

signoff-levels: $(addprefix signoff-,$(LEVELS))

signoff-fbr_band: fbr_band-final
signoff-fbr_synth: fbr_synth-final
signoff-fbr_top: top-final
# Each level's figures go to runs/signoff.csv
$(addprefix signoff-,$(LEVELS)):
	signoff run signoff/$(patsubst signoff-%,%,$@).toml --out build/signoff/$(patsubst signoff-%,%,$@) -j $(SIGNOFF_JOBS) --record

# Project checks of the assembled design, which signoff does not make
signoff-scripts: top-final
	$(MAKE) -k flat-timing clock-skew slvt-share floorplan-check-final scan-shift idle-power full-load four-state wells

# Flat timing of the assembled design, both modes at SS and FF
flat-timing:
	TOP_NETLIST=$(TOP_RESULT)/final.v TOP_SPEF=$(TOP_RESULT)/final.spef \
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
	DATABASE=$(TOP_RESULT)/final.odb \
	  openroad -no_init -threads 2 -exit flow/fbr_top/check_floorplan.tcl || status=1; \
	exit $$status

# Scan shift through every chain of the assembled design's netlists
scan-shift:
	TOP_NETLIST=$(TOP_RESULT)/final.v bash tests/scan_shift.sh

# Standard-cell power of the idle run against the workload run
idle-power:
	TOP_NETLIST=$(TOP_RESULT)/final.v TOP_SPEF=$(TOP_RESULT)/final.spef bash tests/idle_power.sh

# Standard-cell power of the workload run against the release's full-load
# bound, from the idle-power check's measurement
full-load:
	bash tests/full_load.sh

# N-well taps of the merged top GDS, partitions included
wells:
	$(PYTHON_EXE) flow/fbr_top/wells.py $(TOP_RESULT)/final.gds

# No control output unknown after reset
four-state:
	bash tests/four_state.sh

# Standard-cell power by level and group, on the final files, the sign-off
# runs' figures and the idle-power check's gate-level bench
power-breakdown:
	POWER_TABLES=build/power_breakdown/tables bash scripts/power_breakdown.sh

# Hand-off views, constraints and reports of every level from its final files
HANDOFF_JOBS ?= 2
handoff:
	$(MAKE) -k -j $(HANDOFF_JOBS) -f flow/handoff/handoff.mk

# Picture of the routed top from its merged GDS, for a run record
gds-picture:
	$(if $(RUN),,$(error name the run, as in make gds-picture RUN=2026-12-25-full-pass))
	mkdir -p runs/$(RUN)
	$(PYTHON_EXE) flow/handoff/picture_gds.py $(TOP_RESULT)/final.gds runs/$(RUN)/fbr_top_gds.png

clean:
	rm -rf build/*
