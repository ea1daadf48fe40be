# Honiton-NoC build, test and hand-off
SHELL := /bin/bash
.DEFAULT_GOAL := test

CONFIG := signoff/honiton_noc.toml
THREADS ?= 8
export TMPDIR := /tmp

# Checks that CI runs at every landing
CI_CHECKS := lock,design,bench,mutants

.PHONY: test ci bench model model-faults signoff early check-floorplan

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
