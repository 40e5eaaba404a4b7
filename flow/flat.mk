# ============================================================================
# flat.mk
# Flat timing of the top with its lanes
# ============================================================================

FLAT_DIR          := build/flat
FLAT_MODES        := func shift
FLAT_CORNERS      := SS TT FF
FLAT_SESSIONS     := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_LEVELS       := $(foreach level,lane top,$(foreach mode,$(FLAT_MODES),$(level)_$(mode)))
FLAT_LEVEL_CORNER := SS
FLAT_JOBS         ?= 3
FLAT_THREADS      ?= 4
FLAT_SUMMARY      := python3 scripts/flat_summary.py --dir $(FLAT_DIR)

# ============================================================================
# Netlists
# ============================================================================
# The sessions read the final netlists and parasitics of both levels. With
# FLAT_STAGE=place or cts they read netlists written from that stage's
# databases and no parasitics, which serves only to develop the scripts.
# Those netlists are written again on every call, from whatever database
# is there, so that the level flows are never started from here.
FLAT_STAGE ?= final
FLAT_DB_place := 4_place
FLAT_DB_cts   := 5_cts

ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST  := $(TOP_DIR)/6_final.v
FLAT_LANE_NETLIST := $(LANE_DIR)/6_final.v
FLAT_TOP_SPEF     := $(TOP_DIR)/6_final.spef
FLAT_LANE_SPEF    := $(LANE_DIR)/6_final.spef
FLAT_NO_SPEF      := 0
else
FLAT_TOP_NETLIST  := $(FLAT_DIR)/rxfe_top_$(FLAT_STAGE).v
FLAT_LANE_NETLIST := $(FLAT_DIR)/rxfe_lane_$(FLAT_STAGE).v
FLAT_NO_SPEF      := 1
FLAT_SUMMARY      += --development
endif

.PHONY: flat-netlists

flat-netlists:
ifneq ($(FLAT_STAGE),final)
	mkdir -p $(FLAT_DIR)
	for level in top lane; do \
	    printf 'read_db build/rxfe_%s/%s.odb\nwrite_verilog $(FLAT_DIR)/rxfe_%s_%s.v\n' \
	        $$level $(FLAT_DB_$(FLAT_STAGE)) $$level $(FLAT_STAGE) \
	        | $(OPENROAD) > $(FLAT_DIR)/rxfe_$${level}_$(FLAT_STAGE).log 2>&1 \
	        || { tail -5 $(FLAT_DIR)/rxfe_$${level}_$(FLAT_STAGE).log; exit 1; }; \
	done
endif

# ============================================================================
# Sessions
# ============================================================================
# Every session runs again on each call, and the final views are no
# prerequisites, so that a missing netlist or SPEF fails its session instead
# of starting the level flows. A session that stops leaves its error in the
# summary line, and one that crashes leaves none. The level sessions time
# each level alone in the same way, at one corner, so that the summary can
# hold the flat endpoint count against theirs.
.PHONY: flat-timing flat-timing-fault $(addprefix flat-session-,$(FLAT_SESSIONS)) \
        $(addprefix flat-level-,$(FLAT_LEVELS))

# $(call flat_run,scope,mode,corner), with $* as the session's name
flat_run = mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/$*.summary $(FLAT_DIR)/$*.rpt && \
	SCOPE=$(1) MODE=$(2) CORNER=$(3) FLAT_DIR=$(FLAT_DIR) LEVEL_DIR=$(FLAT_DIR) \
	THREADS=$(FLAT_THREADS) LANE_VIEWS=$(LANE_VIEWS) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) NO_SPEF=$(FLAT_NO_SPEF) \
	sta -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$*.log 2>&1 || { tail -3 $(FLAT_DIR)/$*.log; exit 1; }; \
	tail -1 $(FLAT_DIR)/$*.log

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%: flat-netlists
	$(call flat_run,flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(addprefix flat-level-,$(FLAT_LEVELS)): flat-level-%: flat-netlists
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_LEVEL_CORNER))

# The sessions' failures are left to the summary, which names each of them.
flat-timing:
	-$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)) \
	    $(addprefix flat-level-,$(FLAT_LEVELS))
	$(FLAT_SUMMARY)

# ============================================================================
# Faults
# ============================================================================
# The summary is run on a passing set of session files, which it must
# accept, and then on copies that each hold one planted fault, each of which
# must fail on the line that the fault should cause.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
FLAT_FAULTS    := missing crashed garbled negative_setup negative_hold skew incomplete \
                  untimed insertion count level_untimed

flat-timing-fault:
	rm -rf $(FLAT_FAULT_DIR)
	python3 scripts/flat_summary.py --plant clean --into $(FLAT_FAULT_DIR)/clean
	python3 scripts/flat_summary.py --dir $(FLAT_FAULT_DIR)/clean > $(FLAT_FAULT_DIR)/clean.out \
	    || { cat $(FLAT_FAULT_DIR)/clean.out; exit 1; }
	for fault in $(FLAT_FAULTS); do \
	    planted=$$(python3 scripts/flat_summary.py --plant $$fault --into $(FLAT_FAULT_DIR)/$$fault) \
	        || exit 1; \
	    expected=$${planted#*expecting: }; \
	    if output=$$(python3 scripts/flat_summary.py --dir $(FLAT_FAULT_DIR)/$$fault 2>&1); then \
	        echo "$$output"; echo "flat_summary.py passed with fault $$fault"; exit 1; \
	    fi; \
	    printf '%-16s' $$fault; \
	    grep -F "FAIL $$expected" <<< "$$output" || { echo "$$output"; exit 1; }; \
	done
