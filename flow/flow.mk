# Implementation flow for honiton_noc, included from the top Makefile

FLOW_DIR ?= build/flow
FLOW_THREADS := 8
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
export FLOW_DIR
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads $(FLOW_THREADS)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# Liberty that ABC and OpenROAD read unzipped, as run-time copies
FLOW_LIBS := $(foreach group,AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120,\
  $(foreach vt,LVT SLVT,$(foreach corner,SS FF,\
  $(FLOW_DIR)/lib/asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(group)).lib)))

OPEN_SCRIPTS := flow/config.tcl flow/open.tcl constraints/func.sdc

# Each stage keeps the checksums of its inputs and its settings beside its database. The list is
# rewritten only when something in it changes, so a stage reruns when its inputs change by content,
# not by date.
define flow_inputs
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); tclsh flow/settings.tcl $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(1) inputs changed"; fi
endef

.PHONY: synth floorplan global-place place ci-flow check-floorplan FORCE
FORCE:

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
global-place: $(FLOW_DIR)/3_1_global.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Synthesis
$(FLOW_DIR)/1_synth.inputs: $(RTL_FILES) flow/synth.tcl flow/config.tcl FORCE
	$(call flow_inputs,synth)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs | $(FLOW_LIBS)
	$(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(FLOW_DIR)/1_synth.stat.rpt

$(FLOW_DIR)/1_setup.inputs: $(FLOW_DIR)/1_synth.v flow/setup.tcl $(OPEN_SCRIPTS) FORCE
	$(call flow_inputs,setup)

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_setup.inputs
	$(OPENROAD) flow/setup.tcl > $(FLOW_DIR)/1_setup.log 2>&1 || { tail -20 $(FLOW_DIR)/1_setup.log; exit 1; }

# Floorplan: scan flops, outline, pins, SRAMs, taps, power grid
$(FLOW_DIR)/2_floorplan.inputs: $(FLOW_DIR)/1_synth.odb flow/floorplan.tcl flow/scan.tcl flow/pins.tcl \
    flow/macros.tcl flow/pdn.tcl $(OPEN_SCRIPTS) FORCE
	$(call flow_inputs,floorplan)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }
	@cat $(FLOW_DIR)/2_floorplan.sizes

# Placement: global with scan stitching, then repair and legal placement
$(FLOW_DIR)/3_1_global.inputs: $(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl flow/scan.tcl $(OPEN_SCRIPTS) FORCE
	$(call flow_inputs,global)

$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/3_1_global.inputs
	$(OPENROAD) flow/global_place.tcl > $(FLOW_DIR)/3_1_global.log 2>&1 || { tail -20 $(FLOW_DIR)/3_1_global.log; exit 1; }

$(FLOW_DIR)/3_place.inputs: $(FLOW_DIR)/3_1_global.odb flow/place.tcl $(OPEN_SCRIPTS) FORCE
	$(call flow_inputs,place)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.inputs
	$(OPENROAD) flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || { tail -20 $(FLOW_DIR)/3_place.log; exit 1; }
	@cat $(FLOW_DIR)/reports/3_place_summary.rpt

# CI: synthesis through global placement, then the constraint, macro and supply checks in each mode
ci-flow: $(FLOW_DIR)/3_1_global.odb
	CHECK_MODE=func $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_DIR)/ci_checks_func.log | grep -E "^ci:"; \
	  test $${PIPESTATUS[0]} -eq 0
	CHECK_MODE=shift $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_DIR)/ci_checks_shift.log | grep -E "^ci:"; \
	  test $${PIPESTATUS[0]} -eq 0

# Floorplan and scan targets on the placed design and the flow's settings
check-floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log | grep -E "^(check|fail|pass)"; \
	  test $${PIPESTATUS[0]} -eq 0
