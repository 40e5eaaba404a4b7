# ============================================================================
# eco1_sim.mk
# Testbench and model of the release 1.1 patches
# ============================================================================

# The patches go on a copy of the committed tree, so the released RTL,
# model and testbench stay as they are. The sign-off command then runs
# from inside the copy, which holds its own build folder.
ECO1_SIM_DIR     ?= build/rxfe_top_eco1/sim
ECO1_SIM_TREE    := $(ECO1_SIM_DIR)/tree
ECO1_SIM_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch

.PHONY: eco1-tree eco1-model eco1-sim eco1-sim-top eco1-sim-lane eco1-mutants

$(ECO1_SIM_DIR)/stamps/tree: $(ECO1_SIM_PATCHES) FORCE
	$(call content_stamp,$(ECO1_SIM_PATCHES),$(shell git rev-parse HEAD^{tree}))

$(ECO1_SIM_TREE)/patched: $(ECO1_SIM_DIR)/stamps/tree
	rm -rf $(ECO1_SIM_TREE)
	mkdir -p $(ECO1_SIM_TREE)
	git archive --format=tar HEAD | tar -xf - -C $(ECO1_SIM_TREE)
	for patch in $(ECO1_SIM_PATCHES); do \
	    patch -p1 -d $(ECO1_SIM_TREE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco1-tree: $(ECO1_SIM_TREE)/patched

eco1-model: $(ECO1_SIM_TREE)/patched
	cd $(ECO1_SIM_TREE) && python3 model/selftest.py && python3 tests/cases/generate.py --check

eco1-sim: eco1-sim-top eco1-sim-lane

eco1-sim-top: $(ECO1_SIM_TREE)/patched
	cd $(ECO1_SIM_TREE) && signoff run signoff/rxfe_top.toml --only lock,design,bench --out build/sim-top

eco1-sim-lane: $(ECO1_SIM_TREE)/patched
	cd $(ECO1_SIM_TREE) && signoff run signoff/rxfe_lane.toml --only lock,design,bench --out build/sim-lane

eco1-mutants: $(ECO1_SIM_TREE)/patched
	cd $(ECO1_SIM_TREE) && signoff run signoff/rxfe_top.toml --only mutants --out build/mutants-top
