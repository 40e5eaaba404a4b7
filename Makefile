# ============================================================================
# Makefile
# Build entry point of berkane-rxfe
# ============================================================================

.PHONY: all
all: lane top

include flow/flow.mk
-include flow/lane/cts.mk
-include flow/route.mk
-include flow/top/top.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/flat.mk
-include flow/views.mk
-include flow/adc.mk

SIGNOFF_DIR := build/signoff

# ============================================================================
# Model and vectors
# ============================================================================
.PHONY: model vectors

model:
	python3 model/selftest.py
	python3 model/coef_table.py --check
	python3 tests/cases/generate.py --check

vectors:
	python3 model/coef_table.py
	python3 tests/cases/generate.py

# ============================================================================
# Simulation
# ============================================================================
# The testbench runs under the sign-off command, each level in its own
# output folder. The lane is tested where it stands, by the top's bench.
.PHONY: sim sim-top sim-lane reset-x mutants

sim: sim-top sim-lane reset-x

sim-top:
	signoff run signoff/rxfe_top.toml --only lock,design,bench --out $(SIGNOFF_DIR)/sim-top

sim-lane:
	signoff run signoff/rxfe_lane.toml --only lock,design,bench --out $(SIGNOFF_DIR)/sim-lane

reset-x:
	scripts/reset_x.sh

mutants:
	signoff run signoff/rxfe_top.toml --only mutants --out $(SIGNOFF_DIR)/mutants-top

# Line and branch coverage of the bench, at each level.
.PHONY: coverage coverage-top coverage-lane
coverage: coverage-top coverage-lane

coverage-top:
	signoff run signoff/rxfe_top.toml --only coverage --out $(SIGNOFF_DIR)/coverage-top

coverage-lane:
	signoff run signoff/rxfe_lane.toml --only coverage --out $(SIGNOFF_DIR)/coverage-lane

# ============================================================================
# Early sign-off
# ============================================================================
# The lane is judged on its placed database, the top on its synthesized
# netlist, which is what CI builds.
.PHONY: early lane-early-ci top-early-synth

early: lane-early-ci top-early-synth

lane-early-ci: $(LANE_DIR)/4_place.odb
	signoff run signoff/rxfe_lane.toml --early $(LANE_DIR)/4_place.odb

top-early-synth: $(TOP_DIR)/1_synth.v
	signoff run signoff/rxfe_top.toml --early $(TOP_DIR)/1_synth.v

# ============================================================================
# Continuous integration
# ============================================================================
# Each part stops the build on a failure. The lane's flow runs through
# placement, which includes the strict constraint reads and the checks
# for unconstrained endpoints, illegal macros and open supplies.
# The mutant check runs alone after the rest, because a proof that is
# still undecided after its time-out counts as a survivor on a busy machine.
.PHONY: ci ci-checks ci-flow

ci-flow: lane-place lane-check lane-check-faults

ci-checks: model reset-x sim-top sim-lane coverage ci-flow early

ci:
	$(MAKE) -j6 ci-checks
	$(MAKE) mutants

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, abstract LEF, netlist, and for each corner Liberty, SPEF and
# stand-alone SDC of both modes, written from the final databases of both
# levels into build/views/rxfe_lane/ and build/views/rxfe_top/ (not
# committed). Each SDC is then read back by plain sta and must time as the
# project SDC does. views-faults plants the faults of that check.
.PHONY: views

views: views-files views-check

# ============================================================================
# Sign-off
# ============================================================================
# Both levels are built to GDS, the hand-off views of both are written
# from their final databases, and the sign-off command then judges the lane
# and the top, each whole. The project's own checks follow: reset
# simulation, scan shift, flat timing, the final-database checks and
# hold-buffer table, the ADC window at the lane pins and the stand-alone
# SDC check, each with its planted faults. With -k every part runs and a
# failure still fails the target. The lane's sign-off runs beside the top's
# build, which only reads the lane, and the project checks beside the top's
# sign-off. The two sign-off runs stay one after the other, since both add
# their figures to runs/signoff.csv.
.PHONY: signoff signoff-lane signoff-top project-checks

SIGNOFF_LANE = signoff run signoff/rxfe_lane.toml -j 8 --record --out $(SIGNOFF_DIR)/rxfe_lane
SIGNOFF_TOP  = signoff run signoff/rxfe_top.toml -j 8 --record --out $(SIGNOFF_DIR)/rxfe_top

signoff-lane: $(LANE_DIR)/6_final.gds lane-views
	$(SIGNOFF_LANE)

signoff-top: $(TOP_DIR)/6_final.gds lane-views
	$(SIGNOFF_TOP)

project-checks: reset-x lane-scan-shift top-scan-shift scan-shift-fault \
                flat-timing flat-timing-fault final-checks final-checks-faults \
                lane-clock-final top-clock-final lane-clock-report-fault \
                adc-window adc-window-fault hold-table views-faults

signoff:
	$(MAKE) lane-gds lane-views
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF_LANE) > $(SIGNOFF_DIR)/rxfe_lane.log 2>&1 & lane=$$!; \
	$(MAKE) top-gds; top=$$?; \
	wait $$lane; tail -n 3 $(SIGNOFF_DIR)/rxfe_lane.log; \
	test $$top -eq 0
	$(MAKE) views
	$(SIGNOFF_TOP) > $(SIGNOFF_DIR)/rxfe_top.log 2>&1 & top=$$!; \
	$(MAKE) -k project-checks; echo $$? > $(SIGNOFF_DIR)/project-checks.status; \
	wait $$top; tail -n 3 $(SIGNOFF_DIR)/rxfe_top.log; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_DIR)/rxfe_lane.log && \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_DIR)/rxfe_top.log && \
	test "$$(cat $(SIGNOFF_DIR)/project-checks.status)" -eq 0
