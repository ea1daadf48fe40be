# Project checks on the RTL and the placed design, included from the top Makefile

FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks

.PHONY: reset-xcheck scan-shift slvt-share utilization

reset-xcheck:
	scripts/reset_xcheck.sh

scan-shift: $(FLOW_DIR)/3_place.odb
	scripts/scan_shift.sh -odb $(FLOW_DIR)/3_place.odb -chains $(FLOW_DIR)/3_1_scan_chains.txt -out $(CHECKS_DIR)/scan_shift

# The flow may replace the database at any time, so both read a copy
slvt-share: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	cp $< $(CHECKS_DIR)/slvt_share.odb
	scripts/slvt_share.tcl $(CHECKS_DIR)/slvt_share.odb 2>&1 | grep "^slvt_share:"; test $${PIPESTATUS[0]} -eq 0

utilization: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	cp $< $(CHECKS_DIR)/utilization.odb
	scripts/utilization.tcl $(CHECKS_DIR)/utilization.odb -stage place 2>&1 | grep "^utilization:"; test $${PIPESTATUS[0]} -eq 0
