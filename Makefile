# Honiton-NoC build, test and hand-off
SHELL := /bin/bash
.DEFAULT_GOAL := test

CONFIG := signoff/honiton_noc.toml
THREADS ?= 8
export TMPDIR := /tmp

# Checks that CI runs at every landing; coverage joined at RTL freeze
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: test ci bench model model-faults signoff early check-floorplan project-checks

test:
	signoff run $(CONFIG) --only $(CI_CHECKS) --out build/signoff-ci

bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff-bench

model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

include flow/flow.mk
include scripts/checks.mk
include flow/backend.mk

early: build/flow/3_place.odb
	signoff run $(CONFIG) --early build/flow/3_place.odb --out build/signoff-early

ci: test ci-flow early check-floorplan flows32

# Every result from the sources: both revisions to GDS with their hand-off views, each sign-off run
# with its figures recorded, and the project's own checks on each final database. Revision A's sign-off
# runs beside revision B's ECO (make -j2 signoff). It takes hours and runs outside CI.
# For a release, make signoff SIGNOFF_FLAGS=--release. signoff refuses --record with --release, since a
# release compares its figures with the committed record.
SIGNOFF_FLAGS ?= --record
# Cores of each sign-off run: revision A's runs beside revision B's router (12 threads), so that the
# two take the machine's 15 cores; revision B's runs alone
SIGNOFF_A_CORES ?= 3
SIGNOFF_B_CORES ?= 12
PROJECT_CHECKS := reset-xcheck scan-shift slvt-share utilization clock-report
REVISION_B_CONFIG := signoff/honiton_noc_rev_b.toml

.PHONY: signoff signoff-a signoff-b project-checks
signoff: signoff-a signoff-b

signoff-a: $(FLOW_DIR)/6_final.gds handoff-a
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_A_CORES) --out build/signoff/honiton_noc; status=$$?; \
	  $(MAKE) -k project-checks CHECK_ODB=$(FLOW_DIR)/6_final.odb CLOCK_ODB=$(FLOW_DIR)/6_final.odb \
	    CHECKS_DIR=build/checks/revision_a || status=1; \
	  exit $$status

signoff-b: $(FLOW_DIR)/revision_b_final.gds handoff-b pin-list
	signoff run $(REVISION_B_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_B_CORES) --out build/signoff/honiton_noc_rev_b; status=$$?; \
	  $(MAKE) -k project-checks frozen-compare CHECK_ODB=$(FLOW_DIR)/revision_b_final.odb \
	    CLOCK_ODB=$(FLOW_DIR)/revision_b_final.odb CHECKS_DIR=build/checks/revision_b || status=1; \
	  exit $$status

project-checks: $(PROJECT_CHECKS)
