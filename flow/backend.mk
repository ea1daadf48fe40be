# Back end for honiton_noc, included from the top Makefile after flow.mk: clock trees, routing, fill and stream.
# Stages restart by the content of their inputs, as in flow.mk.

BACK_DIR ?= build/flow-back
export BACK_DIR

# The back end starts from its own copy of the placed database, so that placement runs don't disturb it.
# With BACK_HOOK=1 a new placement is copied in and the stages below rerun from it.
BACK_HOOK ?= 0

BACK_OPEN := flow/open.tcl constraints/func.sdc flow/config.tcl

# Checksums of the prerequisites and of the settings that the stages share
define back_inputs
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); tclsh flow/settings.tcl place; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "back: $(1) inputs changed"; fi
endef

define back_run
	$(OPENROAD) $(1) > $(BACK_DIR)/$(2).log 2>&1 || { tail -20 $(BACK_DIR)/$(2).log; exit 1; }
endef

.PHONY: cts global-route route final gds clock-report layout-picture
cts: $(BACK_DIR)/4_cts.odb
global-route: $(BACK_DIR)/5_1_grt.odb
route: $(BACK_DIR)/5_route.odb
final: $(BACK_DIR)/6_final.odb
gds: $(BACK_DIR)/6_final.gds

ifeq ($(BACK_HOOK),1)
$(BACK_DIR)/3_place.odb: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(@D)
	cp $< $@
endif

# Clock trees, SRAM clocks onto the register tree, repair at both corners
$(BACK_DIR)/4_cts.inputs: $(BACK_DIR)/3_place.odb flow/cts.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,cts)

$(BACK_DIR)/4_cts.odb: $(BACK_DIR)/4_cts.inputs | $(FLOW_LIBS)
	$(call back_run,flow/cts.tcl,4_cts)
	@cat $(BACK_DIR)/reports/4_cts_summary.rpt

# Global route with repair and antenna repair, then detailed route
$(BACK_DIR)/5_1_grt.inputs: $(BACK_DIR)/4_cts.odb flow/route.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,global-route)

$(BACK_DIR)/5_1_grt.odb: $(BACK_DIR)/5_1_grt.inputs | $(FLOW_LIBS)
	ROUTE_STEP=global $(call back_run,flow/route.tcl,5_1_grt)
	@cat $(BACK_DIR)/reports/5_1_grt_summary.rpt

$(BACK_DIR)/5_route.inputs: $(BACK_DIR)/5_1_grt.odb flow/route.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,route)

$(BACK_DIR)/5_route.odb: $(BACK_DIR)/5_route.inputs | $(FLOW_LIBS)
	ROUTE_STEP=detailed $(call back_run,flow/route.tcl,5_route)
	@cat $(BACK_DIR)/reports/5_route_summary.rpt

# Fill, final views, extracted timing at both corners and the GDS stream
$(BACK_DIR)/6_final.inputs: $(BACK_DIR)/5_route.odb flow/finish.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,final)

$(BACK_DIR)/6_final.odb $(BACK_DIR)/6_final.gds &: $(BACK_DIR)/6_final.inputs | $(FLOW_LIBS)
	$(call back_run,flow/finish.tcl,6_final)
	@cat $(BACK_DIR)/reports/6_final_summary.rpt

# Clock arrivals on the latest database; fails when a port register is off the mean by more than the bound
clock-report: $(BACK_DIR)/4_cts.odb | $(FLOW_LIBS)
	CLOCK_ODB=$(lastword $(wildcard $(BACK_DIR)/4_cts.odb $(BACK_DIR)/6_final.odb)) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BACK_DIR)/clock_report.log | grep -E "^(clock|clk|cfg_clk|port)"; \
	  test $${PIPESTATUS[0]} -eq 0

# Pictures of the routed layout: a large one beside the GDS and a small one for the README
layout-picture: $(BACK_DIR)/6_final.gds
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $< $(BACK_DIR)/layout.png doc/layout.png
