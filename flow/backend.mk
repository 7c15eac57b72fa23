# Partition back end

include $(dir $(lastword $(MAKEFILE_LIST)))Makefile

FINAL := $(PROJECT_DIR)/build/$(LEVEL)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := $(shell sed -n 's/^MACROS *= *//p' $(FLOW_DIR)/$(LEVEL)/config.mk)

.PHONY: cts route final

cts: $(RESULTS)/5_cts.odb
$(RESULTS)/5_cts.odb: $(RESULTS)/4_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_leaves.tcl \
    $(STAGE_FILES) $(FLOW_DIR)/constraints/$(LEVEL).func.sdc
	$(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

route: $(RESULTS)/6_route.odb
$(RESULTS)/6_route.odb: $(RESULTS)/5_cts.odb $(FLOW_DIR)/route.tcl $(STAGE_FILES)
	$(OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/6_route.log

# Stream the routed DEF with the cells kept as instances of the kit's GDS
final: $(FINAL)/final.gds $(FINAL)/final.odb
$(FINAL)/final.gds: $(RESULTS)/6_route.odb $(FLOW_DIR)/gds.py
	mkdir -p $(FINAL)
	klayout -zz -r $(FLOW_DIR)/gds.py \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  -rd gds_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd def_file=$(RESULTS)/6_route.def \
	  -rd design=$(LEVEL) \
	  -rd empty_cells="$(MACROS)" \
	  -rd out_file=$@ 2>&1 | tee $(LOGS)/7_gds.log

# Keep the routed database, netlist, parasitics and constraints together
$(FINAL)/final.odb: $(RESULTS)/6_route.odb
	mkdir -p $(FINAL)
	cp $< $@
	cp $(RESULTS)/6_route.v $(FINAL)/final.v
	cp $(RESULTS)/6_route.spef $(FINAL)/final.spef
	cp $(FLOW_DIR)/constraints/$(LEVEL).func.sdc $(FINAL)/final.sdc
