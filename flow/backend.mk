# Back end for honiton_noc, included from the top Makefile after flow.mk: clock trees, routing, ECO,
# fill and stream. Stages restart by the content of their inputs, as in flow.mk.

BACK_OPEN := flow/open.tcl constraints/func.sdc flow/config.tcl flow/corners.tcl

define back_inputs
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); tclsh flow/settings.tcl $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(1) inputs changed"; fi
endef

define back_run
	$(OPENROAD) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/$(2).log; exit 1; }
endef

.PHONY: cts global-route route eco final gds clock-report layout-picture
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_2_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# Clock trees, SRAM clocks onto the register tree, repair at both corners
$(FLOW_DIR)/4_cts.inputs: $(FLOW_DIR)/3_place.odb flow/cts.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,cts)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs | $(FLOW_LIBS)
	$(call back_run,flow/cts.tcl,4_cts)
	@cat $(FLOW_DIR)/reports/4_cts_summary.rpt

# Global route with repair, then detailed route
$(FLOW_DIR)/5_1_grt.inputs: $(FLOW_DIR)/4_cts.odb flow/global_route.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,route)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.inputs | $(FLOW_LIBS)
	$(call back_run,flow/global_route.tcl,5_1_grt)
	@cat $(FLOW_DIR)/reports/5_1_grt_summary.rpt

$(FLOW_DIR)/5_route.inputs: $(FLOW_DIR)/5_1_grt.odb flow/detailed_route.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,route)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.inputs | $(FLOW_LIBS)
	$(call back_run,flow/detailed_route.tcl,5_route)
	@cat $(FLOW_DIR)/reports/5_route_summary.rpt

# Timing ECO on extracted wires: threshold-voltage swaps only, so the routing stands
$(FLOW_DIR)/5_2_eco.inputs: $(FLOW_DIR)/5_route.odb flow/eco.tcl flow/eco_apply.tcl flow/extract.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,eco)

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_2_eco.inputs | $(FLOW_LIBS)
	$(call back_run,flow/eco.tcl,5_2_eco)
	$(call back_run,flow/eco_apply.tcl,5_2_eco_apply)
	@cat $(FLOW_DIR)/reports/5_2_eco_summary.rpt

# Fill, final views, extracted timing at both corners and the GDS stream, from the ECO's database
# unless FINAL_INPUT names another stage
FINAL_INPUT ?= 5_2_eco
export FINAL_INPUT
$(FLOW_DIR)/6_final.inputs: $(FLOW_DIR)/$(FINAL_INPUT).odb flow/finish.tcl flow/extract.tcl $(BACK_OPEN) FORCE
	$(call back_inputs,final)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/6_final.inputs | $(FLOW_LIBS)
	$(call back_run,flow/finish.tcl,6_final)
	@cat $(FLOW_DIR)/reports/6_final_summary.rpt

# Clock arrivals on the latest database; fails when a port register is off the mean by more than the bound
clock-report: $(FLOW_DIR)/4_cts.odb | $(FLOW_LIBS)
	CLOCK_ODB=$(lastword $(wildcard $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/6_final.odb)) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/clock_report.log | grep -E "^(clock|clk|cfg_clk|port)"; \
	  test $${PIPESTATUS[0]} -eq 0

# Pictures of the routed layout: a large one beside the GDS and a small one for the README
layout-picture: $(FLOW_DIR)/6_final.gds
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $< $(FLOW_DIR)/layout.png doc/layout.png

# Revision B pin trial on the placed database: revision A's pins and then revision B's, one global route each
.PHONY: pin-trial
pin-trial: $(FLOW_DIR)/3_place.odb | $(FLOW_LIBS)
	@mkdir -p $(FLOW_DIR)/pin_trial
	for revision in A B; do \
	  PIN_REVISION=$$revision $(OPENROAD) flow/pin_trial.tcl > $(FLOW_DIR)/pin_trial/$$revision.log 2>&1 || exit 1; \
	  cat $(FLOW_DIR)/pin_trial/$${revision}_summary.rpt; \
	done
	python3 scripts/congestion_picture.py $(FLOW_DIR)/pin_trial/A_guides.txt $(FLOW_DIR)/pin_trial/B_guides.txt \
	  runs/pin_trial.png

# Revision B on the final database: group 0's pins in the north third with their port cells and
# repeaters, repair on global-route parasitics and an incremental global route, then the timing of
# scan shift on its global routes
.PHONY: revision-b
revision-b: $(FLOW_DIR)/6_final.odb | $(FLOW_LIBS)
	$(call back_run,eco/revision_b.tcl,revision_b)
	REVISION_B_MODE=shift $(call back_run,eco/revision_b_timing.tcl,revision_b_shift)
	@cat $(FLOW_DIR)/reports/revision_b_summary.rpt $(FLOW_DIR)/reports/revision_b_shift_summary.rpt

# Hand-off views: GDS, abstract LEF, netlist, SPEF, constraints by mode, and Liberty at SS and FF,
# each corner's model written in a session of its own
.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.odb | $(FLOW_LIBS)
	@mkdir -p build/handoff
	for corner in ss ff; do \
	  HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff.tcl > build/handoff/$$corner.log 2>&1 || { tail -20 build/handoff/$$corner.log; exit 1; }; \
	done
	ls -l build/handoff
