# Project checks on the RTL and the placed design, included from the top Makefile

FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
# The placed database by default; make signoff gives the final one
CHECK_ODB ?= $(FLOW_DIR)/3_place.odb

.PHONY: reset-xcheck scan-shift slvt-share utilization

reset-xcheck:
	scripts/reset_xcheck.sh

scan-shift: $(CHECK_ODB)
	scripts/scan_shift.sh -odb $(CHECK_ODB) -chains $(FLOW_DIR)/3_1_scan_chains.txt -out $(CHECKS_DIR)/scan_shift

# The flow may replace the database at any time, so both read a copy
slvt-share: $(CHECK_ODB)
	@mkdir -p $(CHECKS_DIR)
	cp $< $(CHECKS_DIR)/slvt_share.odb
	scripts/slvt_share.tcl $(CHECKS_DIR)/slvt_share.odb 2>&1 | grep "^slvt_share:"; test $${PIPESTATUS[0]} -eq 0

utilization: $(CHECK_ODB)
	@mkdir -p $(CHECKS_DIR)
	cp $< $(CHECKS_DIR)/utilization.odb
	scripts/utilization.tcl $(CHECKS_DIR)/utilization.odb -stage $(if $(findstring 6_final,$(CHECK_ODB)),final,place) 2>&1 | grep "^utilization:"; test $${PIPESTATUS[0]} -eq 0
