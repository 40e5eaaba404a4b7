# ============================================================================
# route.mk
# Routing, fill and GDS rules of both levels
# ============================================================================

LANE_ROUTE_THREADS ?= 8
TOP_ROUTE_THREADS  ?= 12
ROUTE_TCL     := $(COMMON_TCL)
KLAYOUT       ?= klayout
GDS_LIBS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# eco_pass(level, dir): threshold-voltage swaps for setup at SS on the
# routed database, which leave the wiring as it is.
define eco_pass
	LEVEL=$(1) LEVEL_DIR=$(2) IN_DB=$(2)/5_2_route.odb ECO_PART=find \
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(2)/5_3_eco.log
	LEVEL=$(1) LEVEL_DIR=$(2) IN_DB=$(2)/5_2_route.odb OUT_DB=$(2)/5_3_eco.odb ECO_PART=apply \
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(2)/5_3_eco_apply.log
endef

# eco_repair_pass(level, dir): rounds of routed repair on a copy of the
# swap ECO's database. Each round extracts the round's database, finds
# register clock pins over the slew limit at TT, hold misses and slew at FF
# (lane-launched hold in shift as well)
# and slew, setup within ECO_SETUP_MARGIN and clk_core skew at SS, one
# corner a session, and repairs them at SS, where only the touched nets are
# routed again. Skew is repaired by flavour alone, which routes nothing.
# The rounds end when a round finds nothing or its repair changes nothing,
# and after four repairs at most. What the last round still finds is
# printed and left to sign-off.
ECO_REPAIR_ROUNDS ?= 4
ECO_SETUP_MARGIN  ?= 10
# Threads of the repair's detailed route (results repeat at a fixed count)
ECO_REPAIR_THREADS ?= 12
export ECO_SETUP_MARGIN
define eco_repair_pass
	cp $(2)/5_3_eco.odb $(2)/5_3_eco_repair.odb
	rm -f $(2)/5_3_eco_repair.rounds
	for round in $$(seq 1 $$(($(ECO_REPAIR_ROUNDS) + 1))); do \
	    LEVEL=$(1) LEVEL_DIR=$(2) IN_DB=$(2)/5_3_eco_repair.odb ECO_PART=extract \
	    $(OPENROAD) flow/eco_repair.tcl > $(2)/5_3_eco_repair_extract_$$round.log 2>&1 \
	        || { tail -20 $(2)/5_3_eco_repair_extract_$$round.log; exit 1; }; \
	    for part in clock hold hold_shift slew setup skew; do \
	        LEVEL=$(1) LEVEL_DIR=$(2) IN_DB=$(2)/5_3_eco_repair.odb ECO_PART=$$part \
	        $(OPENROAD) flow/eco_repair.tcl > $(2)/5_3_eco_repair_$${part}_$$round.log 2>&1 \
	            || { tail -20 $(2)/5_3_eco_repair_$${part}_$$round.log; exit 1; }; \
	    done; \
	    found=$$(cat $(2)/5_3_eco_repair.clock $(2)/5_3_eco_repair.hold $(2)/5_3_eco_repair.hold_shift \
	        $(2)/5_3_eco_repair.slew $(2)/5_3_eco_repair.slew_FF $(2)/5_3_eco_repair.setup \
	        $(2)/5_3_eco_repair.skew | grep -c . || true); \
	    echo "round $$round: $$found items found" | tee -a $(2)/5_3_eco_repair.rounds; \
	    grep -h "^5_3_eco_repair: " $(2)/5_3_eco_repair_*_$$round.log | tee -a $(2)/5_3_eco_repair.rounds; \
	    if [ "$$found" -eq 0 ]; then break; fi; \
	    if [ "$$round" -gt $(ECO_REPAIR_ROUNDS) ]; then \
	        echo "items left after $(ECO_REPAIR_ROUNDS) rounds of repair" | tee -a $(2)/5_3_eco_repair.rounds; break; fi; \
	    LEVEL=$(1) LEVEL_DIR=$(2) IN_DB=$(2)/5_3_eco_repair.odb OUT_DB=$(2)/5_3_eco_repair_pre.odb ECO_PART=apply \
	    openroad -no_splash -exit -threads 8 flow/eco_repair.tcl > $(2)/5_3_eco_repair_apply_$$round.log 2>&1 \
	        || { tail -20 $(2)/5_3_eco_repair_apply_$$round.log; exit 1; }; \
	    grep "^5_3_eco_repair: " $(2)/5_3_eco_repair_apply_$$round.log | tee -a $(2)/5_3_eco_repair.rounds; \
	    if grep -qx "nets_rerouted 0" $(2)/5_3_eco_repair.apply_counts; then \
	        if grep -qx "skew_swaps 0" $(2)/5_3_eco_repair.apply_counts; then \
	            echo "round $$round: the repair changed nothing" | tee -a $(2)/5_3_eco_repair.rounds; \
	            rm -f $(2)/5_3_eco_repair_pre.odb; break; fi; \
	        echo "round $$round: flavours only, nothing routed" | tee -a $(2)/5_3_eco_repair.rounds; \
	        mv $(2)/5_3_eco_repair_pre.odb $(2)/5_3_eco_repair.odb; \
	    else \
	        sh flow/eco_repair_route.sh $(1) $(2) $$round $(ECO_REPAIR_THREADS) | tee -a $(2)/5_3_eco_repair.rounds || exit 1; \
	        rm -f $(2)/5_3_eco_repair_pre.odb; \
	    fi; \
	done
	mv $(2)/5_3_eco_repair.odb $(2)/5_3_eco.odb
endef

# grt_hold_passes(level, dir): hold repair on global routes at FF, TT and
# then SS, one corner a session, after the global-route stage.
define grt_hold_passes
	LEVEL=$(1) LEVEL_DIR=$(2) CORNER=FF IN_DB=$(2)/5_1_grt.odb OUT_DB=$(2)/5_1_grt_FF.odb \
	$(OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(2)/5_1_grt_FF.log
	LEVEL=$(1) LEVEL_DIR=$(2) CORNER=TT IN_DB=$(2)/5_1_grt_FF.odb OUT_DB=$(2)/5_1_grt_TT.odb \
	$(OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(2)/5_1_grt_TT.log
	LEVEL=$(1) LEVEL_DIR=$(2) CORNER=SS IN_DB=$(2)/5_1_grt_TT.odb OUT_DB=$(2)/5_1_grt.odb \
	$(OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(2)/5_1_grt_SS.log
endef

# route_stages(level, dir, sdc, extra inputs, detailed-route threads, eco,
# hold on global routes, repair on the routed database)
define route_stages

$(2)/stamps/grt: $(2)/5_cts.odb FORCE
	$$(call content_stamp,$$< flow/grt.tcl $(if $(7),flow/grt_hold.tcl) $(3) $(4) $(ROUTE_TCL),)

$(2)/5_1_grt.odb: $(2)/stamps/grt
	LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(2)/5_1_grt.log
	$(if $(7),$$(call grt_hold_passes,$(1),$(2)))

$(2)/stamps/droute: $(2)/5_1_grt.odb FORCE
	$$(call content_stamp,$$< flow/droute.tcl flow/droute_fix.tcl $(ROUTE_TCL),$(5))

$(2)/5_2_route.odb: $(2)/stamps/droute
	LEVEL=$(1) LEVEL_DIR=$(2) THREADS=$(5) \
	openroad -no_splash -exit -threads $(5) flow/droute.tcl 2>&1 | tee $(2)/5_2_route.log
	LEVEL=$(1) LEVEL_DIR=$(2) THREADS=$(5) \
	openroad -no_splash -exit -threads $(5) flow/droute_fix.tcl 2>&1 | tee $(2)/5_2_route_fix.log

$(2)/stamps/eco: $(2)/5_2_route.odb $(if $(8),$(ECO_REPAIR_INPUTS)) FORCE
	$$(call content_stamp,$$< flow/eco.tcl $(if $(8),flow/eco_repair.tcl flow/eco_repair_route.sh flow/route_cuts.tcl $(ECO_REPAIR_INPUTS)) $(3) $(4) $(ROUTE_TCL),$(6)$(if $(8), rounds $(ECO_REPAIR_ROUNDS) setup $(ECO_SETUP_MARGIN) threads $(ECO_REPAIR_THREADS)))

$(2)/5_3_eco.odb: $(2)/stamps/eco
	$$(call eco_pass,$(1),$(2))
	$(if $(8),$$(call eco_repair_pass,$(1),$(2)))

$(2)/stamps/finish: $(2)/$(if $(6),5_3_eco,5_2_route).odb FORCE
	$$(call content_stamp,$$< flow/finish.tcl $(3) $(ROUTE_TCL),)

$(2)/6_final.odb: $(2)/stamps/finish
	LEVEL=$(1) LEVEL_DIR=$(2) ROUTED_DB=$(2)/$(if $(6),5_3_eco,5_2_route).odb \
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(2)/6_final.log

# The finish stage writes these with the database. Rules that read them
# depend on the database, since make does not see them remade.
$(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef: $(2)/6_final.odb

endef

# gds_stage(dir, design, extra lefs, extra gds, empty cells)
define gds_stage

$(1)/klayout.lyt: $(1)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
	    --lef-files $(CELL_LEFS) $(3) --reference-dir $(abspath $(1)) \
	    --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(1)/6_final.gds: $(1)/6_final.odb $(1)/klayout.lyt $(4)
	GDS_ALLOW_EMPTY="$(5)" $(KLAYOUT) -zz -rd design_name=$(2) \
	    -rd in_def=$(abspath $(1))/6_final.def -rd in_files="$(GDS_LIBS) $(4)" \
	    -rd seal_file="" -rd out_file=$(abspath $(1))/6_final.gds \
	    -rd tech_file=$(abspath $(1))/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/6_gds.log
	! grep -q '^\[ERROR\]' $(1)/6_gds.log
	test -s $$@

endef

LANE_ROUTE_SDC := $(LANE_SDC)
$(eval $(call route_stages,lane,$(LANE_DIR),$(LANE_ROUTE_SDC),,$(LANE_ROUTE_THREADS),eco,hold))
$(eval $(call gds_stage,$(LANE_DIR),rxfe_lane,,,))

.PHONY: lane-grt lane-route lane-final lane-gds
lane-grt:   $(LANE_DIR)/5_1_grt.odb
lane-route: $(LANE_DIR)/5_2_route.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds:   $(LANE_DIR)/6_final.gds
