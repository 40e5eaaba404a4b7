# ============================================================================
# top.mk
# Stage rules for the lane views and the top through placement
# ============================================================================

# The top reads the lane through its abstract LEF and timing views. Its
# floorplan and placement read views of the lane after the tree, so that
# the top can be placed while the lane routes. From its own tree on, the
# top reads the views of the routed lane with its extracted parasitics.
# The two LEFs are the same, since the pins and the blocked layers are
# fixed before the lane's tree.
LANE_VIEWS     ?= $(LANE_DIR)/views
LANE_VIEW_DB   ?= $(LANE_DIR)/6_final.odb
LANE_VIEW_SPEF ?= $(LANE_DIR)/6_final.spef
PLACE_VIEWS    := $(LANE_DIR)/views_tree
PLACE_VIEW_DB  := $(LANE_DIR)/5_cts.odb
LANE_CORNERS   := SS TT FF

TOP_SDC      := constraints/rxfe_top_func.sdc constraints/rxfe_top_shift.sdc \
                constraints/rxfe_margins.tcl
TOP_VIEWS    := $(PLACE_VIEWS)/rxfe_lane.lef $(PLACE_VIEWS)/rxfe_lane_SS.lib
TOP_TCL      := $(COMMON_TCL) flow/top/views.tcl

export LANE_VIEWS

# ============================================================================
# Lane views
# ============================================================================
# lane_view_rules(dir, database, spef): one session a corner, since with
# several corners loaded every view gets the slow clock-to-output. The SS
# session also writes the abstract LEF.
define lane_view_rules

$(1)/stamp: $(2) $(3) FORCE
	$$(call content_stamp,$(2) $(3) flow/top/lane_views.tcl flow/views/pin_limits.tcl \
	    constraints/rxfe_lane_func.sdc constraints/rxfe_lane_shift.sdc constraints/rxfe_margins.tcl \
	    $(COMMON_TCL),)

$(1)/rxfe_lane_%.lib: $(1)/stamp
	mkdir -p $(1)
	LEVEL_DIR=$(LANE_DIR) LANE_DB=$(2) LANE_SPEF="$(3)" LANE_TREE=1 LANE_VIEWS=$(1) CORNER=$$* \
	$(OPENROAD) flow/top/lane_views.tcl 2>&1 | tee $(1)/rxfe_lane_$$*.log

$(1)/rxfe_lane_shift_%.lib: $(1)/stamp
	mkdir -p $(1)
	LEVEL_DIR=$(LANE_DIR) LANE_DB=$(2) LANE_SPEF="$(3)" LANE_TREE=1 LANE_VIEWS=$(1) CORNER=$$* VIEW_MODE=shift \
	$(OPENROAD) flow/top/lane_views.tcl 2>&1 | tee $(1)/rxfe_lane_shift_$$*.log

$(1)/rxfe_lane.lef: $(1)/rxfe_lane_SS.lib

endef

$(eval $(call lane_view_rules,$(LANE_VIEWS),$(LANE_VIEW_DB),$(LANE_VIEW_SPEF)))
$(eval $(call lane_view_rules,$(PLACE_VIEWS),$(PLACE_VIEW_DB),))

.PHONY: lane-views place-views

lane-views:  $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/rxfe_lane_$(corner).lib)
place-views: $(foreach corner,$(LANE_CORNERS),$(PLACE_VIEWS)/rxfe_lane_$(corner).lib)

# ============================================================================
# Top
# ============================================================================
.PHONY: top top-floorplan top-pdn top-place top-check top-check-faults top-early

top: top-place top-check

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn:       $(TOP_DIR)/3_pdn.odb
top-place:     $(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.sdc_checked $(TOP_DIR)/top_place.png

$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/1_synth.v $(TOP_VIEWS) FORCE
	$(call content_stamp,$< $(TOP_VIEWS) flow/top/floorplan.tcl flow/top/macros.tcl \
	    flow/top/ports.tcl scripts/scan_swap.tcl $(TOP_TCL),)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	LANE_VIEWS=$(PLACE_VIEWS) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/2_floorplan.log

$(TOP_DIR)/stamps/pdn: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/top/pdn.tcl $(TOP_TCL),)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/pdn
	LANE_VIEWS=$(PLACE_VIEWS) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/3_pdn.log

$(TOP_DIR)/stamps/place: $(TOP_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$< $(TOP_VIEWS) flow/top/place.tcl flow/top/ports.tcl scripts/scan_stitch.tcl \
	    $(TOP_SDC) $(TOP_TCL),)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/place
	PLACE_PART=stitch LANE_VIEWS=$(PLACE_VIEWS) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/4_place_stitch.log
	PLACE_PART=repair LANE_VIEWS=$(PLACE_VIEWS) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/4_place.log

# Both modes are read strictly and checked for unconstrained endpoints.
$(TOP_DIR)/stamps/sdc_%: $(TOP_DIR)/%.odb FORCE
	$(call content_stamp,$< $(TOP_VIEWS) $(TOP_SDC) flow/top/check_sdc.tcl $(TOP_TCL),)

$(TOP_DIR)/%.sdc_checked: $(TOP_DIR)/stamps/sdc_%
	for mode in func shift; do \
	    LANE_VIEWS=$(PLACE_VIEWS) LEVEL_DIR=$(TOP_DIR) DESIGN_DB=$(TOP_DIR)/$*.odb MODE=$$mode SDC_FILE=constraints/rxfe_top_$$mode.sdc \
	    $(OPENROAD) flow/top/check_sdc.tcl 2>&1 | tee $(TOP_DIR)/$*.$$mode.sdc.log || exit 1; \
	done
	touch $@

# The picture is reduced to 64 colours to stay small.
$(TOP_DIR)/top_place.png: $(TOP_DIR)/4_place.odb flow/top/image.tcl
	IMAGE_DB=$(TOP_DIR)/4_place.odb IMAGE_PNG=$(TOP_DIR)/top_place_full.png IMAGE_RESOLUTION=0.15 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/image.tcl > $(TOP_DIR)/top_place_image.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/top_place_image.log; exit 1; }
	convert $(TOP_DIR)/top_place_full.png -resize 1400x -colors 64 $@
	rm -f $(TOP_DIR)/top_place_full.png

# ============================================================================
# Checks
# ============================================================================
top-check: $(TOP_DIR)/4_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level top --stage place \
	    --odb $(TOP_DIR)/4_place.odb

TOP_CHECK_FAULTS := die_ratio lane_orient channel keepout_cell keepout_layer \
                    west_layer adc_side east_side sram_orient top_layer

# Each planted fault must make the floorplan check fail, and fail after the
# fault went in, so that a misspelt fault does not pass for a caught one.
top-check-faults: $(TOP_DIR)/4_place.odb
	for fault in $(TOP_CHECK_FAULTS); do \
	    if output=$$($(OPENROAD_PYTHON) scripts/check_floorplan.py --level top --stage place \
	        --odb $(TOP_DIR)/4_place.odb --inject $$fault 2>&1); then \
	        echo "check_floorplan.py passed with fault $$fault"; exit 1; \
	    fi; \
	    grep -q "injected fault: $$fault" <<< "$$output" || { echo "$$output"; exit 1; }; \
	    grep "^FAIL" <<< "$$output" | head -1; \
	done

top-early: $(TOP_DIR)/4_place.odb
	signoff run signoff/rxfe_top.toml --early $(TOP_DIR)/4_place.odb

# ============================================================================
# Clock tree and routing
# ============================================================================
# From the tree on, every corner's lane view is read.
TOP_CORNER_VIEWS := $(LANE_VIEWS)/rxfe_lane.lef \
                    $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/rxfe_lane_$(corner).lib)

.PHONY: top-cts top-grt top-route top-final top-gds

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/4_place.odb FORCE
	$(call content_stamp,$< $(TOP_CORNER_VIEWS) flow/top/cts.tcl scripts/scan_restitch.tcl flow/hold.tcl $(TOP_SDC) $(TOP_TCL),)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/stamps/cts
	LEVEL=top LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/5_cts.log
	$(call hold_passes,top,$(TOP_DIR))

# The routed repair's shift hold finder reads the lane's shift view at FF.
ECO_REPAIR_INPUTS := $(LANE_VIEWS)/rxfe_lane_shift_FF.lib constraints/rxfe_top_shift.sdc

$(eval $(call route_stages,top,$(TOP_DIR),$(TOP_SDC),$(TOP_CORNER_VIEWS),$(TOP_ROUTE_THREADS),eco,hold,repair))
$(eval $(call gds_stage,$(TOP_DIR),rxfe_top,$(LANE_VIEWS)/rxfe_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef,$(LANE_DIR)/6_final.gds,fakeregfile.*))

top-cts:   $(TOP_DIR)/5_cts.odb
top-grt:   $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds:   $(TOP_DIR)/6_final.gds

# ============================================================================
# Routed pictures
# ============================================================================
# Reduced to 700 pixels and 32 colours to stay small.
define routed_picture
$(1)/6_final_small.png: $(1)/6_final.odb flow/top/image.tcl
	IMAGE_DB=$(1)/6_final.odb IMAGE_PNG=$(1)/6_final_full.png IMAGE_RESOLUTION=$(2) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/image.tcl > $(1)/6_final_image.log 2>&1 \
	    || { tail -5 $(1)/6_final_image.log; exit 1; }
	convert $(1)/6_final_full.png -resize 700x\> -colors 32 $$@
	rm -f $(1)/6_final_full.png
endef

$(eval $(call routed_picture,$(LANE_DIR),0.05))
$(eval $(call routed_picture,$(TOP_DIR),0.15))

.PHONY: pictures
pictures: $(LANE_DIR)/6_final_small.png $(TOP_DIR)/6_final_small.png
