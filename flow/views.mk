# ============================================================================
# views.mk
# Hand-off views of both levels from their final databases
# ============================================================================

# The views go to build/views/rxfe_lane/ and build/views/rxfe_top/
# (VIEWS_DIR), and the logs, constraint copies, reference figures and
# checks to build/views/work/. Nothing here is committed.
VIEWS_DIR          ?= build/views
VIEWS_WORK         ?= $(VIEWS_DIR)/work
VIEW_CORNERS       := SS TT FF
VIEW_MODES         := func shift
VIEW_CHECK_CORNERS ?= SS TT FF
VIEW_LEVELS        := lane top

VIEW_TCL := $(COMMON_TCL) flow/views/sdc_view.tcl flow/views/figures.tcl
STA      := sta -no_splash -exit -threads $(THREADS)

# view_dir(level), view_work(level), level_dir(level)
view_dir  = $(VIEWS_DIR)/rxfe_$(1)
view_work = $(VIEWS_WORK)/rxfe_$(1)
level_dir = $(if $(filter lane,$(1)),$(LANE_DIR),$(TOP_DIR))

# ============================================================================
# Copies
# ============================================================================
# ASAP7 has one set of extraction rules, so the three SPEF files of a level
# are copies of the one extracted at the finish stage and hold the same
# values. The timing views and the constraints of each corner differ.
define view_copies

$(call view_work,$(1))/stamp: FORCE
	$$(call content_stamp,$(call level_dir,$(1))/6_final.odb $(call level_dir,$(1))/6_final.spef \
	    $(call level_dir,$(1))/6_final.v $(call level_dir,$(1))/6_final.gds,)

$(call view_dir,$(1))/rxfe_$(1).gds: $(call view_work,$(1))/stamp
	mkdir -p $$(@D)
	cp $(call level_dir,$(1))/6_final.gds $$@

$(call view_dir,$(1))/rxfe_$(1).v: $(call view_work,$(1))/stamp
	mkdir -p $$(@D)
	cp $(call level_dir,$(1))/6_final.v $$@

$(call view_dir,$(1))/rxfe_$(1)_%.spef: $(call view_work,$(1))/stamp
	mkdir -p $$(@D)
	cp $(call level_dir,$(1))/6_final.spef $$@

endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_copies,$(level))))

# ============================================================================
# Timing views and abstracts
# ============================================================================
# The lane's are written by the script that writes the views the top is
# built on, so the two agree. The top's read the lane's of the same corner.
LANE_VIEW_DIR  := $(call view_dir,lane)
LANE_VIEW_WORK := $(call view_work,lane)
TOP_VIEW_DIR   := $(call view_dir,top)
TOP_VIEW_WORK  := $(call view_work,top)

$(LANE_VIEW_WORK)/rxfe_lane_%.lib: $(LANE_VIEW_WORK)/stamp flow/top/lane_views.tcl flow/views/pin_limits.tcl \
                                   constraints/rxfe_lane_func.sdc constraints/rxfe_margins.tcl $(COMMON_TCL)
	mkdir -p $(@D)
	LEVEL_DIR=$(LANE_VIEW_WORK) LANE_DB=$(LANE_DIR)/6_final.odb LANE_SPEF=$(LANE_DIR)/6_final.spef \
	LANE_TREE=1 LANE_VIEWS=$(LANE_VIEW_WORK) CORNER=$* \
	$(OPENROAD) flow/top/lane_views.tcl > $(LANE_VIEW_WORK)/rxfe_lane_$*.log 2>&1 \
	    || { tail -5 $(LANE_VIEW_WORK)/rxfe_lane_$*.log; exit 1; }

$(LANE_VIEW_WORK)/rxfe_lane.lef: $(LANE_VIEW_WORK)/rxfe_lane_SS.lib

$(LANE_VIEW_DIR)/rxfe_lane_%.lib: $(LANE_VIEW_WORK)/rxfe_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

$(LANE_VIEW_DIR)/rxfe_lane.lef: $(LANE_VIEW_WORK)/rxfe_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_DIR)/rxfe_top_%.lib: $(TOP_VIEW_WORK)/stamp $(LANE_VIEW_DIR)/rxfe_lane_%.lib flow/views/top_views.tcl flow/views/pin_limits.tcl \
                                constraints/rxfe_top_func.sdc constraints/rxfe_margins.tcl $(COMMON_TCL)
	mkdir -p $(@D) $(TOP_VIEW_WORK)
	LEVEL=top LEVEL_DIR=$(TOP_VIEW_WORK) LEVEL_DB=$(TOP_DIR)/6_final.odb LEVEL_SPEF=$(TOP_DIR)/6_final.spef \
	LANE_VIEWS=$(LANE_VIEW_DIR) VIEW_DIR=$(TOP_VIEW_DIR) VIEW_WORK=$(TOP_VIEW_WORK) CORNER=$* \
	$(OPENROAD) flow/views/top_views.tcl > $(TOP_VIEW_WORK)/rxfe_top_$*.log 2>&1 \
	    || { tail -5 $(TOP_VIEW_WORK)/rxfe_top_$*.log; exit 1; }

$(TOP_VIEW_DIR)/rxfe_top.lef: $(TOP_VIEW_DIR)/rxfe_top_SS.lib

# ============================================================================
# Stand-alone constraints
# ============================================================================
# One file for each mode and corner, since the port delays that count from
# a reference register take that corner's clock arrival. Each session also
# records the slack figures of the project SDC, against which the check
# below times the written file.
define view_sdc

$(call view_dir,$(1))/rxfe_$(1)_$(2)_$(3).sdc: $(call view_work,$(1))/stamp constraints/rxfe_$(1)_$(2).sdc \
        constraints/rxfe_margins.tcl $(VIEW_TCL) $(if $(filter top,$(1)),$(LANE_VIEW_DIR)/rxfe_lane_$(3).lib)
	mkdir -p $$(@D) $(call view_work,$(1))
	LEVEL=$(1) LEVEL_DIR=$(call view_work,$(1)) MODE=$(2) CORNER=$(3) \
	LEVEL_DB=$(call level_dir,$(1))/6_final.odb LEVEL_SPEF=$(call level_dir,$(1))/6_final.spef \
	LANE_VIEWS=$(LANE_VIEW_DIR) VIEW_SDC=$$@ VIEW_FIGURES=$(call view_work,$(1))/$(2)_$(3).figures \
	$(OPENROAD) flow/views/sdc_view.tcl > $(call view_work,$(1))/sdc_$(2)_$(3).log 2>&1 \
	    || { tail -5 $(call view_work,$(1))/sdc_$(2)_$(3).log; exit 1; }

endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call view_sdc,$(level),$(mode),$(corner))))))

# ============================================================================
# Constraint check
# ============================================================================
# Each written file is read by plain sta with the netlist, the Liberty
# files and the SPEF, and must read cleanly and give the slack figures of
# the project SDC within 0.1 ps.
# view_check(level, mode, corner, fault)
view_check = LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEW_FAULT=$(4) VIEW_DIR=$(call view_dir,$(1)) \
             VIEW_WORK=$(call view_work,$(1)) LANE_VIEW_DIR=$(LANE_VIEW_DIR) \
             VIEW_SDC=$(call view_dir,$(1))/rxfe_$(1)_$(2)_$(3).sdc \
             VIEW_FIGURES=$(call view_work,$(1))/$(2)_$(3).figures \
             $(STA) flow/views/check_sdc.tcl

define view_check_rule

$(call view_work,$(1))/check_$(2)_$(3).passed: $(call view_dir,$(1))/rxfe_$(1)_$(2)_$(3).sdc \
        $(call view_dir,$(1))/rxfe_$(1).v $(call view_dir,$(1))/rxfe_$(1)_$(3).spef \
        flow/views/check_sdc.tcl flow/views/figures.tcl \
        $(if $(filter top,$(1)),$(LANE_VIEW_DIR)/rxfe_lane_$(3).lib)
	$(call view_check,$(1),$(2),$(3),) > $(call view_work,$(1))/check_$(2)_$(3).log 2>&1 \
	    || { grep -E '^(FAIL|PASS)' $(call view_work,$(1))/check_$(2)_$(3).log; \
	         tail -3 $(call view_work,$(1))/check_$(2)_$(3).log; exit 1; }
	grep -E '^(FAIL|PASS)  (setup_wns|hold_wns|figures|$(1) )' $(call view_work,$(1))/check_$(2)_$(3).log
	touch $$@

endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
    $(eval $(call view_check_rule,$(level),$(mode),$(corner))))))

# ============================================================================
# Targets
# ============================================================================
VIEW_FILES = $(foreach level,$(VIEW_LEVELS),\
                 $(call view_dir,$(level))/rxfe_$(level).gds \
                 $(call view_dir,$(level))/rxfe_$(level).lef \
                 $(call view_dir,$(level))/rxfe_$(level).v \
                 $(foreach corner,$(VIEW_CORNERS),\
                     $(call view_dir,$(level))/rxfe_$(level)_$(corner).lib \
                     $(call view_dir,$(level))/rxfe_$(level)_$(corner).spef \
                     $(foreach mode,$(VIEW_MODES),$(call view_dir,$(level))/rxfe_$(level)_$(mode)_$(corner).sdc)))
VIEW_CHECKS = $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
                  $(call view_work,$(level))/check_$(mode)_$(corner).passed)))

.PHONY: views-files views-check views-faults

views-files: $(VIEW_FILES)
views-check: $(VIEW_CHECKS)

# Each planted fault must fail the check at SS in func on both levels, and
# fail on the item that it aims at: a removed clock on the slack figures,
# a missing object on the read.
VIEW_FAULTS := clock:figures object:read

views-faults: $(foreach level,$(VIEW_LEVELS),$(call view_dir,$(level))/rxfe_$(level)_func_SS.sdc)
	for level in $(VIEW_LEVELS); do \
	    for entry in $(VIEW_FAULTS); do \
	        fault=$${entry%%:*}; item=$${entry#*:}; \
	        log=$(VIEWS_WORK)/rxfe_$$level/fault_$$fault.log; \
	        if $(call view_check,$${level},func,SS,$${fault}) > $$log 2>&1; then \
	            echo "check_sdc.tcl passed the $$level with fault $$fault"; exit 1; \
	        fi; \
	        grep -q "^injected fault: $$fault " $$log || { tail -5 $$log; exit 1; }; \
	        line=$$(grep -m1 "^FAIL  $$item " $$log) || { tail -5 $$log; exit 1; }; \
	        echo "$$level $$fault: $$line"; \
	    done; \
	done
