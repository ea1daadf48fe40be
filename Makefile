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

ci: test ci-flow early check-floorplan

# Every result from the sources: the flow to GDS, the hand-off views, the whole sign-off run with its
# figures recorded, and the project's own checks on the final database. It takes hours and runs outside CI.
FINAL_ODB := $(FLOW_DIR)/6_final.odb
PROJECT_CHECKS := reset-xcheck scan-shift slvt-share utilization clock-report

signoff: $(FLOW_DIR)/6_final.gds handoff
	signoff run $(CONFIG) --record --out build/signoff/honiton_noc; status=$$?; \
	  $(MAKE) -k project-checks CHECK_ODB=$(FINAL_ODB) CLOCK_ODB=$(FINAL_ODB) || status=1; \
	  exit $$status

project-checks: $(PROJECT_CHECKS)
