# Project checks on the RTL and the placed design, included from the top Makefile

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/checks
# The placed database by default; make signoff gives the final one
CHECK_ODB ?= $(FLOW_DIR)/3_place.odb

.PHONY: reset-xcheck scan-shift slvt-share utilization late-sync flows32

reset-xcheck:
	scripts/reset_xcheck.sh

# Every bench run with each synchronizer resolving a cycle late at random, outside sign-off, whose
# design check refuses a bind into the design
late-sync:
	scripts/late_sync.sh

# Every bench run and the FLOW register sweep with the block built at FLOWS = 32
flows32:
	scripts/flows32.sh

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
	scripts/utilization.tcl $(CHECKS_DIR)/utilization.odb -stage $(if $(findstring final,$(CHECK_ODB)),final,place) 2>&1 | grep "^utilization:"; test $${PIPESTATUS[0]} -eq 0

# Both revisions' final databases: the pin map of each, and revision B against what the change order freezes
REVISION_A_ODB ?= $(FLOW_DIR)/6_final.odb
REVISION_B_ODB ?= $(FLOW_DIR)/revision_b_final.odb
PIN_LIST ?= build/handoff/pin_list.csv

.PHONY: pin-list frozen-compare

pin-list: $(REVISION_A_ODB) $(REVISION_B_ODB)
	@mkdir -p $(dir $(PIN_LIST))
	scripts/pin_list.py $(REVISION_A_ODB) $(REVISION_B_ODB) $(PIN_LIST) 2>&1 | grep "^pin_list:"; test $${PIPESTATUS[0]} -eq 0

# The flow may replace either database at any time, so the comparison reads copies
frozen-compare: $(REVISION_A_ODB) $(REVISION_B_ODB)
	@mkdir -p $(CHECKS_DIR)
	cp $(REVISION_A_ODB) $(CHECKS_DIR)/frozen_a.odb
	cp $(REVISION_B_ODB) $(CHECKS_DIR)/frozen_b.odb
	scripts/frozen_compare.py $(CHECKS_DIR)/frozen_a.odb $(CHECKS_DIR)/frozen_b.odb 2>&1 | grep "^frozen_compare:"; \
	  test $${PIPESTATUS[0]} -eq 0
