# ============================================================================
# eco1.mk
# Release 1.1 functional ECO on the routed top
# ============================================================================

ECO1_DIR            ?= build/rxfe_top_eco1
ECO1_PATCH          ?= eco/eco1_rtl.patch
ECO1_OLD_NETLIST    ?= $(TOP_DIR)/1_synth.v
ECO1_START_DB       ?= $(TOP_DIR)/6_final.odb
ECO1_LANE_VIEWS     ?= $(or $(LANE_VIEWS),$(LANE_DIR)/views)
ECO1_ROUTE_THREADS  ?= 8
ECO1_SETUP_MARGIN   ?= 10
ECO1_TCL            := flow/eco1/apply.tcl flow/eco1/chains.tcl flow/eco1/legalize.tcl flow/eco1/timing.tcl flow/route_cuts.tcl $(COMMON_TCL)
ECO1_REPAIR_TCL     := flow/eco1/repair.tcl flow/eco1/legalize.tcl flow/eco1/timing.tcl flow/route_cuts.tcl $(COMMON_TCL)

ECO1_TREE      := $(ECO1_DIR)/tree
ECO1_TREE_RTL  := $(patsubst rtl/%,$(ECO1_TREE)/rtl/%,$(filter rtl/%,$(TOP_RTL))) \
                  $(filter-out rtl/%,$(TOP_RTL))
ECO1_LANE_LIB  := $(ECO1_LANE_VIEWS)/rxfe_lane_SS.lib

.PHONY: eco1 eco1-synth eco1-cones eco1-cones-faults eco1-timing-before eco1-plan eco1-gds

eco1:       $(ECO1_DIR)/5_3_eco1_repair.odb
eco1-gds:   $(ECO1_DIR)/6_final.gds
eco1-synth: $(ECO1_DIR)/1_synth.v
eco1-cones: $(ECO1_DIR)/eco1_cones.json

# ============================================================================
# Patched sources
# ============================================================================
# The copy is taken from the committed tree, not the working copy, so that
# edits in progress stay out of the release.
$(ECO1_DIR)/stamps/tree: $(ECO1_PATCH) FORCE
	$(call content_stamp,$(ECO1_PATCH),$(shell git rev-parse HEAD:rtl))

$(ECO1_TREE)/patched: $(ECO1_DIR)/stamps/tree
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	git archive --format=tar HEAD rtl | tar -xf - -C $(ECO1_TREE)
	patch -p1 -d $(ECO1_TREE) --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@

# ============================================================================
# Synthesis of the patched top
# ============================================================================
$(ECO1_DIR)/stamps/synth: $(ECO1_TREE)/patched FORCE
	$(call content_stamp,$(ECO1_TREE_RTL) $(ECO1_TREE)/rtl/rxfe_lane.v flow/synth.tcl,$(CLOCK_PERIOD_PS))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/stamps/synth
	DESIGN=rxfe_top LEVEL_DIR=$(ECO1_DIR) RTL_INCLUDE=$(ECO1_TREE)/rtl \
	RTL_FILES="$(ECO1_TREE_RTL)" BLACKBOX_FILES="$(ECO1_TREE)/rtl/rxfe_lane.v" MACRO_LIBS="$(SRAM_LIB)" \
	$(YOSYS) flow/synth.tcl > $(ECO1_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/1_synth.log; exit 1; }
	cat $(ECO1_DIR)/1_synth.summary

# ============================================================================
# Changed registers and cones
# ============================================================================
# The cones stop at released nets that the routed database still carries,
# so they are cut against a listing of the start database.
$(ECO1_DIR)/eco1_nets.txt: $(ECO1_DIR)/eco1_start.odb flow/eco1/nets.tcl
	LEVEL=top LEVEL_DIR=$(ECO1_DIR) IN_DB=$< NETS_OUT=$@.part \
	$(OPENROAD) flow/eco1/nets.tcl > $(ECO1_DIR)/eco1_nets.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/eco1_nets.log; exit 1; }
	mv $@.part $@

$(ECO1_DIR)/stamps/cones: $(ECO1_DIR)/1_synth.v $(ECO1_OLD_NETLIST) $(ECO1_DIR)/eco1_nets.txt FORCE
	$(call content_stamp,$< $(ECO1_OLD_NETLIST) $(ECO1_DIR)/eco1_nets.txt $(ECO1_LANE_LIB) scripts/eco_cones.py,)

$(ECO1_DIR)/eco1_cones.json: $(ECO1_DIR)/stamps/cones
	$(PYTHON) scripts/eco_cones.py --old $(ECO1_OLD_NETLIST) --new $(ECO1_DIR)/1_synth.v \
	    --lane-lib $(ECO1_LANE_LIB) --nets $(ECO1_DIR)/eco1_nets.txt --work $(ECO1_DIR)/cones --json $@ \
	    2>&1 | tee $(ECO1_DIR)/eco1_cones.log

# The released netlist against itself with one planted change must name
# exactly that register, and the same run without the plant must fail.
ECO1_PLANT ?= u_mgmt.rsp_data_q[74]

eco1-cones-faults: $(ECO1_OLD_NETLIST)
	$(PYTHON) scripts/eco_cones.py --old $< --new $< --lane-lib $(ECO1_LANE_LIB) \
	    --work $(ECO1_DIR)/cones_fault --json $(ECO1_DIR)/cones_fault/planted.json \
	    --plant '$(ECO1_PLANT)' --expect-changed '$(ECO1_PLANT)'
	if $(PYTHON) scripts/eco_cones.py --old $< --new $< --lane-lib $(ECO1_LANE_LIB) \
	    --work $(ECO1_DIR)/cones_fault --json $(ECO1_DIR)/cones_fault/unplanted.json \
	    --expect-changed '$(ECO1_PLANT)'; then \
	    echo "eco_cones.py passed without the planted change"; exit 1; \
	fi

# ============================================================================
# Routed ECO
# ============================================================================
# eco1_timing(database, stage): SS extracts, FF reads its parasitics.
define eco1_timing
	for corner in SS FF; do \
	    LEVEL=top LEVEL_DIR=$(ECO1_DIR) LANE_VIEWS=$(ECO1_LANE_VIEWS) IN_DB=$(1) STAGE=$(2) CORNER=$$corner \
	    $(OPENROAD) flow/eco1/timing.tcl > $(ECO1_DIR)/$(2)_timing_$$corner.log 2>&1 \
	        || { tail -20 $(ECO1_DIR)/$(2)_timing_$$corner.log; exit 1; }; \
	done
	cat $(ECO1_DIR)/$(2).timing $(ECO1_DIR)/$(2)_FF.timing
endef

# The stage works on a copy of the released database. The timing of the
# start is extracted in a session of its own, which writes no database.
$(ECO1_DIR)/stamps/start: $(ECO1_START_DB) FORCE
	$(call content_stamp,$<,)

$(ECO1_DIR)/eco1_start.odb: $(ECO1_DIR)/stamps/start
	cp $(ECO1_START_DB) $@

$(ECO1_DIR)/stamps/eco1: $(ECO1_DIR)/eco1_start.odb $(ECO1_DIR)/eco1_cones.json FORCE
	$(call content_stamp,$(ECO1_DIR)/eco1_start.odb $(ECO1_DIR)/eco1_cones.json $(ECO1_LANE_LIB) \
	    $(TOP_DIR)/4_scan_chains.rpt $(TOP_SDC) $(ECO1_TCL),$(ECO1_ROUTE_THREADS) $(ECO1_SETUP_MARGIN))

$(ECO1_DIR)/5_3_eco1.odb: $(ECO1_DIR)/stamps/eco1
	LEVEL=top LEVEL_DIR=$(ECO1_DIR) LANE_VIEWS=$(ECO1_LANE_VIEWS) IN_DB=$(ECO1_DIR)/eco1_start.odb \
	ECO_JSON=$(ECO1_DIR)/eco1_cones.json CHAIN_REPORT=$(TOP_DIR)/4_scan_chains.rpt \
	ROUTE_THREADS=$(ECO1_ROUTE_THREADS) ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO1_DETAILED_ROUTE=1 OUT_DB=$@ \
	$(OPENROAD) flow/eco1/apply.tcl 2>&1 | tee $(ECO1_DIR)/5_3_eco1.log
	$(call eco1_timing,$@,5_3_eco1)

# Placement estimates read the copied cones faster than extraction does,
# so a second round repairs on the parasitics that the timing run of the
# first one extracted.
$(ECO1_DIR)/stamps/eco1_repair: $(ECO1_DIR)/5_3_eco1.odb FORCE
	$(call content_stamp,$< $(ECO1_DIR)/5_3_eco1.spef $(ECO1_LANE_LIB) $(TOP_SDC) $(ECO1_REPAIR_TCL),$(ECO1_ROUTE_THREADS) $(ECO1_SETUP_MARGIN))

$(ECO1_DIR)/5_3_eco1_repair.odb: $(ECO1_DIR)/stamps/eco1_repair
	LEVEL=top LEVEL_DIR=$(ECO1_DIR) LANE_VIEWS=$(ECO1_LANE_VIEWS) IN_DB=$(ECO1_DIR)/5_3_eco1.odb \
	IN_SPEF=$(ECO1_DIR)/5_3_eco1.spef ROUTE_THREADS=$(ECO1_ROUTE_THREADS) \
	ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) OUT_DB=$@ \
	$(OPENROAD) flow/eco1/repair.tcl 2>&1 | tee $(ECO1_DIR)/5_3_eco1_repair.log
	$(call eco1_timing,$@,5_3_eco1_repair)

# ============================================================================
# Routed repair, finish and GDS
# ============================================================================
# The same rounds of slew, clock-pin and hold repair as the released top,
# then fill, extraction, netlist and GDS. The lanes stay the release's.
$(ECO1_DIR)/stamps/eco1_finish: $(ECO1_DIR)/5_3_eco1_repair.odb FORCE
	$(call content_stamp,$< flow/eco_repair.tcl flow/eco_repair_route.sh $(ECO1_LANE_LIB) $(TOP_SDC) $(COMMON_TCL),rounds $(ECO_REPAIR_ROUNDS))

$(ECO1_DIR)/5_3_eco.odb: $(ECO1_DIR)/stamps/eco1_finish
	cp $(ECO1_DIR)/5_3_eco1_repair.odb $@
	$(call eco_repair_pass,top,$(ECO1_DIR))

$(ECO1_DIR)/stamps/finish: $(ECO1_DIR)/5_3_eco.odb FORCE
	$(call content_stamp,$< flow/finish.tcl $(TOP_SDC) $(COMMON_TCL),)

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/stamps/finish
	LEVEL=top LEVEL_DIR=$(ECO1_DIR) LANE_VIEWS=$(ECO1_LANE_VIEWS) ROUTED_DB=$(ECO1_DIR)/5_3_eco.odb \
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO1_DIR)/6_final.log

$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb

$(eval $(call gds_stage,$(ECO1_DIR),rxfe_top,$(LANE_VIEWS)/rxfe_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef,$(LANE_DIR)/6_final.gds,fakeregfile.*))

# Placement, repair and global route only, to judge a patch before a
# detailed route is spent on it. Writes no database.
eco1-plan: $(ECO1_DIR)/stamps/eco1
	LEVEL=top LEVEL_DIR=$(ECO1_DIR) LANE_VIEWS=$(ECO1_LANE_VIEWS) IN_DB=$(ECO1_DIR)/eco1_start.odb \
	ECO_JSON=$(ECO1_DIR)/eco1_cones.json CHAIN_REPORT=$(TOP_DIR)/4_scan_chains.rpt \
	ROUTE_THREADS=$(ECO1_ROUTE_THREADS) ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO1_DETAILED_ROUTE=0 \
	$(OPENROAD) flow/eco1/apply.tcl 2>&1 | tee $(ECO1_DIR)/5_3_eco1_plan.log

eco1-timing-before: $(ECO1_DIR)/eco1_start.odb
	$(call eco1_timing,$<,eco1_start)

# ============================================================================
# Sign-off and project checks of the ECO
# ============================================================================
# The sign-off command runs from the patched copy of the tree, whose RTL,
# model and bench are the ECO's. Its build folder links the released lane
# and top and the ECO's own folder. Its runs/signoff.csv is the working
# copy's, so that the ECO's recorded figures land with the others. The
# lane is tested where it stands, by the top's bench, so the check levels
# wants a lane run on the patched RTL: the lane's sign-off runs again
# inside the copy, on the released lane, before the ECO's.
ECO1_SIGNOFF_DIR := build/signoff/rxfe_top_eco1

.PHONY: eco1-frozen eco1-frozen-check eco1-views eco1-links eco1-signoff eco1-checks eco1-scan-shift eco1-flat-timing eco1-reset-x eco1-final-check

eco1-links: $(ECO1_SIM_TREE)/patched
	mkdir -p $(ECO1_SIM_TREE)/build
	ln -sfn $(abspath $(LANE_DIR)) $(ECO1_SIM_TREE)/build/rxfe_lane
	ln -sfn $(abspath $(TOP_DIR)) $(ECO1_SIM_TREE)/build/rxfe_top
	ln -sfn $(abspath $(ECO1_DIR)) $(ECO1_SIM_TREE)/build/rxfe_top_eco1
	ln -sfn $(abspath runs/signoff.csv) $(ECO1_SIM_TREE)/runs/signoff.csv

SIGNOFF_ECO1_LANE = cd $(ECO1_SIM_TREE) && signoff run signoff/rxfe_lane.toml -j 8 --record --out build/signoff/rxfe_lane

SIGNOFF_ECO1 = cd $(ECO1_SIM_TREE) && signoff run signoff/rxfe_top_eco1.toml -j 8 --record --out $(ECO1_SIGNOFF_DIR)

eco1-signoff: $(ECO1_DIR)/6_final.gds eco1-links
	$(SIGNOFF_ECO1_LANE)
	$(SIGNOFF_ECO1)

# The committed frozen table must be the one that this build writes.
eco1-frozen-check: $(ECO1_DIR)/6_final.odb
	$(OPENROAD_PYTHON) scripts/eco_frozen.py --start $(ECO1_DIR)/eco1_start.odb --final $< \
	    --start-name build/rxfe_top/6_final.odb --out $(ECO1_DIR)/frozen.toml
	diff signoff/rxfe_top_eco1.frozen.toml $(ECO1_DIR)/frozen.toml

# The ECO's hand-off views, beside the release's
eco1-views: $(ECO1_DIR)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_DIR=build/views/eco1 TOP_DIR=$(ECO1_DIR)

# The frozen table that the configuration includes is written from the
# ECO's start and final databases, and committed with each release.
eco1-frozen: $(ECO1_DIR)/6_final.odb
	$(OPENROAD_PYTHON) scripts/eco_frozen.py --start $(ECO1_DIR)/eco1_start.odb --final $< \
	    --start-name build/rxfe_top/6_final.odb --out signoff/rxfe_top_eco1.frozen.toml

eco1-checks: eco1-scan-shift eco1-flat-timing eco1-reset-x eco1-final-check

# The ECO's chain report holds the new length of the chain that took the
# added flops.
eco1-scan-shift:
	scripts/scan_shift.sh top --netlist $(ECO1_DIR)/6_final.v --report $(ECO1_DIR)/5_3_eco1_scan_chains.rpt \
	    --lane-netlist $(LANE_NETLIST) --sim $(SCAN_SIM) --out $(SCAN_DIR)/top_eco1

eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_eco1 \
	    FLAT_TOP_NETLIST=$(ECO1_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO1_DIR)/6_final.spef

eco1-reset-x: $(ECO1_SIM_TREE)/patched
	cd $(ECO1_SIM_TREE) && scripts/reset_x.sh

eco1-final-check:
	$(MAKE) --no-print-directory top-final-check TOP_FINAL_ODB=$(ECO1_DIR)/6_final.odb \
	    CHECKS_DIR=build/checks/eco1
