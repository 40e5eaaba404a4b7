# ============================================================================
# checks.mk
# Project checks on the final databases of both levels
# ============================================================================

CHECKS_DIR     := build/checks
LANE_FINAL_ODB ?= $(LANE_DIR)/6_final.odb
TOP_FINAL_ODB  ?= $(TOP_DIR)/6_final.odb

# The top's lane macros are traced through the lane database that their
# views were written from.
CHECK_FINAL := $(OPENROAD_PYTHON) -threads $(THREADS) scripts/check_final.py --work $(CHECKS_DIR) \
               --lane-odb $(LANE_VIEW_DB) --lane-views $(LANE_VIEWS)

LANE_FINAL_FAULTS := register_clocks hold_buffers slvt_share utilization clock_pin_slew
TOP_FINAL_FAULTS  := register_clocks hold_buffers hold_buffer_area slvt_share clock_pin_slew

# ============================================================================
# Checks
# ============================================================================
.PHONY: final-checks lane-final-check top-final-check

final-checks: lane-final-check top-final-check

lane-final-check: ODB = $(LANE_FINAL_ODB)
lane-final-check:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_FINAL) --level lane --odb $(ODB) 2>&1 | tee $(CHECKS_DIR)/lane_final_check.log

top-final-check: ODB = $(TOP_FINAL_ODB)
top-final-check:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_FINAL) --level top --odb $(ODB) 2>&1 | tee $(CHECKS_DIR)/top_final_check.log

# ============================================================================
# Faults
# ============================================================================
# Each fault must make the item of the same name fail. An item that fails
# on the clean database as well cannot show its fault, so that counts as
# a failure of this target too, reported after the other faults have run.
define final_faults
	mkdir -p $(CHECKS_DIR)
	clean=$$($(CHECK_FINAL) --level $(1) --odb $(2) 2>&1); \
	grep -q "^[A-Z]*  $(1) final checks" <<< "$$clean" || { echo "$$clean"; exit 1; }; \
	unproven=""; \
	for fault in $(3); do \
	    if output=$$($(CHECK_FINAL) --level $(1) --odb $(2) --inject $$fault 2>&1); then \
	        echo "check_final.py passed the $(1) with fault $$fault"; exit 1; \
	    fi; \
	    grep -q "^injected fault: $$fault " <<< "$$output" || { echo "$$output"; exit 1; }; \
	    line=$$(grep -m1 "^FAIL  $$fault " <<< "$$output") || { echo "$$output"; exit 1; }; \
	    echo "$(1) $$fault: $$line"; \
	    if grep -q "^FAIL  $$fault " <<< "$$clean"; then unproven="$$unproven $$fault"; fi; \
	done; \
	if [ -n "$$unproven" ]; then echo "$(1) fails without its fault on:$$unproven"; exit 1; fi
endef

.PHONY: final-checks-faults lane-final-faults top-final-faults

final-checks-faults: lane-final-faults top-final-faults

lane-final-faults:
	$(call final_faults,lane,$(LANE_FINAL_ODB),$(LANE_FINAL_FAULTS))

top-final-faults:
	$(call final_faults,top,$(TOP_FINAL_ODB),$(TOP_FINAL_FAULTS))

# ============================================================================
# Hold-buffer table
# ============================================================================
# Both levels by endpoint class, each class as a share of its level's cell
# area, written to build/checks/hold_buffers.txt. The table is then made
# again with hold buffers planted in the lane, which must fail the lane.
HOLD_TABLE := $(CHECKS_DIR)/hold_buffers.txt

.PHONY: hold-table

hold-table:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_FINAL) --level top --odb $(TOP_FINAL_ODB) --hold-table $(HOLD_TABLE)
	if output=$$($(CHECK_FINAL) --level top --odb $(TOP_FINAL_ODB) --inject hold_buffers \
	        --hold-table $(CHECKS_DIR)/hold_buffers_fault.txt 2>&1); then \
	    echo "$$output"; echo "the hold-buffer table passed with fault hold_buffers"; exit 1; \
	fi; \
	grep -q "^injected fault: hold_buffers " <<< "$$output" || { echo "$$output"; exit 1; }; \
	line=$$(grep -m1 "^FAIL  hold_buffers  *lane:" <<< "$$output") || { echo "$$output"; exit 1; }; \
	echo "lane hold_buffers fault: $$line"
