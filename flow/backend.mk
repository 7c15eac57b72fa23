# Partition back end

include $(dir $(lastword $(MAKEFILE_LIST)))Makefile

FINAL := $(PROJECT_DIR)/build/$(LEVEL)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := $(shell sed -n 's/^MACROS *= *//p' $(FLOW_DIR)/$(LEVEL)/config.mk)

.PHONY: cts route eco final

# Detailed routing is most of a partition's run, so the route and ECO stages
# of the synthesis partition run at ten threads and the band's at four, side
# by side on fifteen cores. Each count stays fixed, since a run repeats
# exactly only at its own thread count.
ROUTE_THREADS := $(if $(filter fbr_synth,$(LEVEL)),10,4)
ROUTE_OPENROAD := openroad -threads $(ROUTE_THREADS) -exit -no_init

cts: $(RESULTS)/5_cts.odb
$(RESULTS)/5_cts.odb: $(RESULTS)/4_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_leaves.tcl \
    $(STAGE_FILES) $(FLOW_DIR)/constraints/$(LEVEL).func.sdc
	$(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

route: $(RESULTS)/6_route.odb
$(RESULTS)/6_route.odb: $(RESULTS)/5_cts.odb $(FLOW_DIR)/route.tcl $(STAGE_FILES)
	$(ROUTE_OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/6_route.log

# Repair what is left of setup and hold on the routed database. With
# nothing under the margins, 7_eco.odb is a copy of 6_route.odb.
eco: $(RESULTS)/7_eco.odb
$(RESULTS)/7_eco.odb: $(RESULTS)/6_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/vt_recovery.tcl $(STAGE_FILES) \
    $(FLOW_DIR)/constraints/$(LEVEL).func.sdc
	$(ROUTE_OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOGS)/7_eco.log

# Stream the routed DEF with the cells kept as instances of the kit's GDS
final: $(FINAL)/final.gds $(FINAL)/final.odb
$(FINAL)/final.gds: $(RESULTS)/7_eco.odb $(FLOW_DIR)/gds.py
	mkdir -p $(FINAL)
	klayout -zz -r $(FLOW_DIR)/gds.py \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  -rd gds_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd def_file=$(RESULTS)/7_eco.def \
	  -rd design=$(LEVEL) \
	  -rd empty_cells="$(MACROS)" \
	  -rd out_file=$@ 2>&1 | tee $(LOGS)/8_gds.log

# Keep the repaired database, netlist, parasitics and constraints together
$(FINAL)/final.odb: $(RESULTS)/7_eco.odb
	mkdir -p $(FINAL)
	cp $< $@
	cp $(RESULTS)/7_eco.def $(FINAL)/final.def
	cp $(RESULTS)/7_eco.v $(FINAL)/final.v
	cp $(RESULTS)/7_eco.spef $(FINAL)/final.spef
	cp $(FLOW_DIR)/constraints/$(LEVEL).func.sdc $(FINAL)/final.sdc
