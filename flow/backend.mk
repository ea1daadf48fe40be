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

# Global route with repair, then detailed route, which fails on any router marker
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
	@grep -qx "router markers 0" $(FLOW_DIR)/reports/5_route_summary.rpt || \
	  { echo "route: the router left markers, see $(FLOW_DIR)/reports/5_route_drc.rpt"; rm $@; exit 1; }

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
	@mkdir -p $(or $(CHECKS_DIR),$(FLOW_DIR))
	CLOCK_ODB=$(or $(CLOCK_ODB),$(lastword $(wildcard $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/6_final.odb))) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(or $(CHECKS_DIR),$(FLOW_DIR))/clock_report.log | grep -E "^(clock|clk|cfg_clk|port)"; \
	  test $${PIPESTATUS[0]} -eq 0

# Pictures: units of the final database for the README, the routed GDS of revision A, and revision B's
# west edge for its run record
UNIT_PICTURE := openroad -python -exit scripts/unit_picture.py
layout-picture: $(FLOW_DIR)/6_final.gds $(REVISION_B_FINAL)
	$(UNIT_PICTURE) $(FLOW_DIR)/6_final.odb doc/layout.png --title "HONITON-NOC REVISION A" > $(FLOW_DIR)/unit_picture.log 2>&1
	$(UNIT_PICTURE) $(REVISION_B_FINAL) runs/revision_b_west.png --west --title "REVISION B, WEST 40 UM" \
	  >> $(FLOW_DIR)/unit_picture.log 2>&1
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $< $(FLOW_DIR)/layout.png runs/routed_revision_a.png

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

# Revision B, a script on revision A's final database. Group 0's pins move to the north third with
# their port cells and repeaters, repair runs on global-route parasitics, and an incremental global
# route follows. The whole block is then routed in detail from those guides, the timing ECO swaps
# threshold voltages, and the rows are filled, extracted and streamed.
REVISION_B_OPEN := flow/open.tcl constraints/func_rev_b.sdc flow/config.tcl flow/corners.tcl

REVISION_B_FINAL := $(FLOW_DIR)/revision_b_final.odb

.PHONY: revision-b
revision-b: $(REVISION_B_FINAL)

# Threads, pinned by stage so that runs repeat: the ECO takes revision A's 8, and the router 12.
# private keeps the setting from revision A's stages, whose databases would otherwise be rebuilt.
REVISION_B_ECO := $(FLOW_DIR)/revision_b.inputs $(FLOW_DIR)/revision_b.odb
REVISION_B_ROUTE := $(FLOW_DIR)/revision_b_route.inputs $(FLOW_DIR)/revision_b_route.odb \
  $(FLOW_DIR)/revision_b_eco.inputs $(FLOW_DIR)/revision_b_swaps.txt $(FLOW_DIR)/revision_b_final.inputs $(REVISION_B_FINAL) $(FLOW_DIR)/revision_b_final.gds
$(REVISION_B_ECO): private export FLOW_THREADS := 8
$(REVISION_B_ROUTE): private export FLOW_THREADS := 12

$(FLOW_DIR)/revision_b.inputs: $(FLOW_DIR)/6_final.odb eco/revision_b.tcl eco/revision_b_timing.tcl flow/pins.tcl \
    constraints/shift.sdc $(REVISION_B_OPEN) FORCE
	$(call back_inputs,eco)

# The frozen table that sign-off reads is committed, so a database that moves other cells fails here
$(FLOW_DIR)/revision_b.odb: $(FLOW_DIR)/revision_b.inputs | $(FLOW_LIBS)
	$(call back_run,eco/revision_b.tcl,revision_b)
	REVISION_B_MODE=shift $(call back_run,eco/revision_b_timing.tcl,revision_b_shift)
	@cat $(FLOW_DIR)/reports/revision_b_summary.rpt $(FLOW_DIR)/reports/revision_b_shift_summary.rpt
	@cmp $(FLOW_DIR)/revision_b_frozen.toml signoff/honiton_noc_rev_b.frozen.toml || \
	  { echo "revision_b: the moved cells differ from signoff/honiton_noc_rev_b.frozen.toml"; rm $@; exit 1; }

# The detailed route of the whole block from the ECO's guides, which fails on any router marker
$(FLOW_DIR)/revision_b_route.inputs: $(FLOW_DIR)/revision_b.odb eco/revision_b_route.tcl $(REVISION_B_OPEN) FORCE
	$(call back_inputs,route)

$(FLOW_DIR)/revision_b_route.odb: $(FLOW_DIR)/revision_b_route.inputs | $(FLOW_LIBS)
	REVISION_B_STEP=route $(call back_run,eco/revision_b_route.tcl,revision_b_route)
	@cat $(FLOW_DIR)/reports/revision_b_route_summary.rpt

# The timing ECO on the routed database: threshold-voltage swaps on extracted wires, listed for the
# finish step, which makes them on the routed database
$(FLOW_DIR)/revision_b_eco.inputs: $(FLOW_DIR)/revision_b_route.odb eco/revision_b_eco.tcl flow/extract.tcl \
    $(REVISION_B_OPEN) FORCE
	$(call back_inputs,eco)

$(FLOW_DIR)/revision_b_swaps.txt: $(FLOW_DIR)/revision_b_eco.inputs | $(FLOW_LIBS)
	$(call back_run,eco/revision_b_eco.tcl,revision_b_eco)
	@cat $(FLOW_DIR)/reports/revision_b_eco_summary.rpt

$(FLOW_DIR)/revision_b_final.inputs: $(FLOW_DIR)/revision_b_route.odb $(FLOW_DIR)/revision_b_swaps.txt \
    eco/revision_b_route.tcl flow/extract.tcl $(REVISION_B_OPEN) FORCE
	$(call back_inputs,final)

$(REVISION_B_FINAL) $(FLOW_DIR)/revision_b_final.gds &: $(FLOW_DIR)/revision_b_final.inputs | $(FLOW_LIBS)
	REVISION_B_STEP=finish $(call back_run,eco/revision_b_route.tcl,revision_b_final)
	@cat $(FLOW_DIR)/reports/revision_b_finish_summary.rpt

# Hand-off views of each revision: GDS, abstract LEF, netlist, SPEF, constraints by mode, and Liberty
# at SS and FF, each corner's model written in a session of its own
.PHONY: handoff handoff-a handoff-b
handoff: handoff-a handoff-b pin-list

handoff-a: $(FLOW_DIR)/6_final.odb | $(FLOW_LIBS)
	$(call handoff_views,a)

handoff-b: $(REVISION_B_FINAL) | $(FLOW_LIBS)
	$(call handoff_views,b)

define handoff_views
	@mkdir -p build/handoff/rev_$(1)
	for corner in ss ff; do \
	  HANDOFF_REVISION=$(1) HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff.tcl > build/handoff/rev_$(1)/$$corner.log 2>&1 || \
	    { tail -20 build/handoff/rev_$(1)/$$corner.log; exit 1; }; \
	done
	ls -l build/handoff/rev_$(1)
endef
