# Hand-off views and reports

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

HANDOFF := build/handoff
REPORTS := $(HANDOFF)/reports
LOGS := $(HANDOFF)/logs
LEVELS := fbr_band fbr_synth fbr_top
PARTITIONS := fbr_band fbr_synth
CORNERS := slow typical fast
MODES := func shift
OPENROAD := openroad -no_init -threads 1 -exit
STA := sta -no_init -threads 2 -exit
RECORD := bash flow/handoff/record.sh
SIGNOFF_RUNS ?= build/signoff
final = build/$(1)/final/final.$(2)

TOP_RESULT := build/fbr_top/final
TOP_FILES := TOP_NETLIST=$(TOP_RESULT)/final.v TOP_SPEF=$(TOP_RESULT)/final.spef

# Run a job into its log, then note its files. A job that fails stops the
# hand-off.
define run
@mkdir -p $(LOGS)
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 20 $(LOGS)/$(1).log; echo "handoff: $(1) failed, see $(LOGS)/$(1).log"; exit 1; }
	@$(RECORD) $(1) '$(strip $(2))' $(3)
endef

# Run a check for its reports. A failing verdict stays in the reports, and
# only a missing report stops the hand-off.
define report
@mkdir -p $(LOGS)
	@$(2) > $(LOGS)/$(1).log 2>&1 || echo "handoff: $(1) reports a failure, see $(LOGS)/$(1).log"
	@$(RECORD) $(1) '$(strip $(2))' $(3)
endef

view_files = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .v _physical.v .lef .spef .pins .spares.csv \
  $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),.$(mode).sdc))
VIEWS := $(foreach level,$(LEVELS),$(call view_files,$(level),$(level)))
BUDGETS := $(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/$(level).budgets.sdc) $(REPORTS)/budgets.rpt
FLAT_TIMING := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(addprefix $(REPORTS)/flat_timing/$(mode)/$(corner)/,\
  summary.txt setup.rpt hold.rpt endpoints.rpt)))
CLOCK_SKEW := $(foreach corner,$(CORNERS),$(REPORTS)/clock_skew/$(corner)/summary.txt)
IR := $(foreach level,$(LEVELS),$(REPORTS)/ir/$(level).rpt)
POWER := $(REPORTS)/power/workload.rpt $(REPORTS)/power/idle.rpt

.PHONY: all views reports manifest
all: manifest
views: $(VIEWS)
reports: $(BUDGETS) $(FLAT_TIMING) $(CLOCK_SKEW) $(IR) $(POWER)

# Views of one level
# Arguments: the module, the partition views that its Liberty needs, its
# final folder and its folder in the hand-off.
define level_rules
$(HANDOFF)/$(4)/$(1).gds: $(3)/final.gds
	$(call run,$(4).gds,mkdir -p $$(@D) && cp $$< $$@,$$@)

$(HANDOFF)/$(4)/$(1).spef: $(3)/final.spef
	$(call run,$(4).spef,mkdir -p $$(@D) && cp $$< $$@,$$@)

$(HANDOFF)/$(4)/$(1).%.sdc: flow/constraints/$(1).%.sdc
	$(call run,$(4).$$*.sdc,mkdir -p $$(@D) && cp $$< $$@,$$@)

$(HANDOFF)/$(4)/$(1).v $(HANDOFF)/$(4)/$(1)_physical.v &: $(3)/final.odb flow/handoff/netlists.tcl
	$(call run,$(4).netlists,LEVEL=$(1) DATABASE=$$< OUT_DIR=$$(@D) $(OPENROAD) flow/handoff/netlists.tcl,\
	  $(HANDOFF)/$(4)/$(1).v $(HANDOFF)/$(4)/$(1)_physical.v)

$(HANDOFF)/$(4)/$(1).lef: $(3)/final.odb flow/handoff/abstract.tcl
	$(call run,$(4).lef,LEVEL=$(1) DATABASE=$$< OUT_DIR=$$(@D) $(OPENROAD) flow/handoff/abstract.tcl,$$@)

$(HANDOFF)/$(4)/$(1).spares.csv: $(3)/final.odb flow/handoff/spares.tcl flow/spares.tcl
	$(call run,$(4).spares,LEVEL=$(1) DATABASE=$$< OUT_DIR=$$(@D) $(OPENROAD) flow/handoff/spares.tcl,$$@)

$(HANDOFF)/$(4)/$(1).pins: $(3)/final.odb flow/handoff/pins.tcl
	$(call run,$(4).pins,LEVEL=$(1) DATABASE=$$< OUT_DIR=$$(@D) $(OPENROAD) flow/handoff/pins.tcl,$$@)

$(HANDOFF)/$(4)/$(1)_%.lib: $(3)/final.odb $(3)/final.spef flow/handoff/liberty.tcl \
    flow/constraints/partition_views.sdc $(2)
	$(call run,$(4)_$$*.lib,LEVEL=$(1) CORNER=$$* DATABASE=$$< SPEF=$(3)/final.spef \
	  PARTITION_VIEWS=$(HANDOFF) OUT_DIR=$$(@D) $(OPENROAD) flow/handoff/liberty.tcl,$$@)

$(REPORTS)/ir/$(4).rpt: flow/handoff/ir_report.py $(3)/final.odb $(wildcard $(SIGNOFF_RUNS)/$(4)/report.json)
	$(call run,$(4).ir,python3 flow/handoff/ir_report.py $(4) $(SIGNOFF_RUNS)/$(4) $$@ $(3)/final.odb,$$@)
endef
$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level),,build/$(level)/final,$(level))))
PARTITION_LIBS := $(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/$(level)_%.lib)
$(eval $(call level_rules,fbr_top,$(PARTITION_LIBS),build/fbr_top/final,fbr_top))

# Checks of the assembled design, one sta session at a time
ASSEMBLED := $(foreach level,$(PARTITIONS),$(call final,$(level),v) $(call final,$(level),spef)) \
  $(TOP_RESULT)/final.v $(TOP_RESULT)/final.spef \
  $(foreach mode,$(MODES),flow/constraints/fbr_top.$(mode).sdc)

$(FLAT_TIMING) &: $(ASSEMBLED) scripts/flat_timing.sh scripts/flat_timing.tcl
	$(call report,flat_timing,$(TOP_FILES) OUT_ROOT=$(REPORTS)/flat_timing bash scripts/flat_timing.sh,$(FLAT_TIMING))

$(REPORTS)/clock_skew/%/summary.txt: $(ASSEMBLED) scripts/clock_skew.tcl scripts/flat_timing.tcl | $(FLAT_TIMING)
	$(call report,clock_skew_$*,$(TOP_FILES) CORNER=$* SKEW_DIR=$(@D) $(STA) scripts/clock_skew.tcl,\
	  $@ $(@D)/levels.rpt $(@D)/arrivals.rpt)
$(REPORTS)/clock_skew/typical/summary.txt: | $(REPORTS)/clock_skew/slow/summary.txt
$(REPORTS)/clock_skew/fast/summary.txt: | $(REPORTS)/clock_skew/typical/summary.txt

$(BUDGETS) &: $(ASSEMBLED) flow/handoff/budgets.tcl $(foreach level,$(PARTITIONS),signoff/$(level).limits.toml signoff/$(level).toml) \
    | $(CLOCK_SKEW)
	$(call run,budgets,$(TOP_FILES) OUT_DIR=$(HANDOFF) REPORT_DIR=$(REPORTS) $(STA) flow/handoff/budgets.tcl,$(BUDGETS))

# Power of each level under the bench's workload and idle runs
ACTIVITY := $(HANDOFF)/power/workload.vcd $(HANDOFF)/power/idle.vcd
$(ACTIVITY) &: $(ASSEMBLED) tests/idle_power.sh tests/idle_power.tcl tb/fbr_tb.sv | $(BUDGETS)
	$(call report,idle_power,$(TOP_FILES) POWER_BUILD_DIR=$(HANDOFF)/power \
	  bash tests/idle_power.sh,$(ACTIVITY))

$(REPORTS)/power/%.rpt: $(HANDOFF)/power/%.vcd flow/handoff/power_levels.tcl
	$(call run,power_$*,POWER_ACTIVITY=$< POWER_REPORT=$@ POWER_SCOPE=fbr_tb/dut POWER_SPEF=1 \
	  POWER_SDC=flow/constraints/fbr_top.func.sdc \
	  BAND_NETLIST=$(call final,fbr_band,v) SYNTH_NETLIST=$(call final,fbr_synth,v) \
	  BAND_SPEF=$(call final,fbr_band,spef) SYNTH_SPEF=$(call final,fbr_synth,spef) $(TOP_FILES) \
	  $(STA) flow/handoff/power_levels.tcl,$@)
$(REPORTS)/power/idle.rpt: | $(REPORTS)/power/workload.rpt

# Manifest of every file, with the verdicts of the checks
manifest: $(VIEWS) $(BUDGETS) $(FLAT_TIMING) $(CLOCK_SKEW) $(IR) $(POWER)
	@bash flow/handoff/manifest.sh $^
