# ============================================================================
# scan.mk
# Scan shift simulation of the stitched netlists
# ============================================================================

SCAN_DIR         := build/scan
SCAN_SIM         ?= verilator
SCAN_FAULT_CHAIN ?= 1
LANE_NETLIST     ?= $(LANE_DIR)/6_final.v
LANE_REPORT      ?= $(LANE_DIR)/4_scan_chains.rpt

.PHONY: lane-scan-shift top-scan-shift scan-shift-fault scan-shift-adc-fault

# NETLIST may name a placed database, which is written out as a netlist
# first. The runner fails on any missing netlist or report.
lane-scan-shift: NETLIST ?= $(LANE_DIR)/6_final.v
lane-scan-shift:
	scripts/scan_shift.sh lane --netlist $(NETLIST) --sim $(SCAN_SIM) \
	    --out $(SCAN_DIR)/lane

top-scan-shift: NETLIST ?= $(TOP_DIR)/6_final.v
top-scan-shift:
	scripts/scan_shift.sh top --netlist $(NETLIST) --lane-netlist $(LANE_NETLIST) \
	    --sim $(SCAN_SIM) --out $(SCAN_DIR)/top

# ============================================================================
# Planted fault
# ============================================================================
# One SI pin of lane chain SCAN_FAULT_CHAIN is tied low in a copy of the
# netlist. The run must fail, and fail on that chain.
scan-shift-fault: NETLIST ?= $(LANE_DIR)/6_final.v
scan-shift-fault:
	if output=$$(scripts/scan_shift.sh lane --netlist $(NETLIST) --report $(LANE_REPORT) --sim $(SCAN_SIM) \
	    --break-chain $(SCAN_FAULT_CHAIN) --out $(SCAN_DIR)/fault 2>&1); then \
	    echo "$$output"; echo "scan_shift.sh passed with chain $(SCAN_FAULT_CHAIN) broken"; exit 1; \
	fi; \
	echo "$$output"; \
	grep -q "^chain $(SCAN_FAULT_CHAIN) broken" <<< "$$output" || exit 1; \
	grep -Eq "^chain +$(SCAN_FAULT_CHAIN) .* FAIL" <<< "$$output" || exit 1; \
	grep -q "^SCAN FAIL$$" <<< "$$output"

# The SI pin of one flop of lane chain SCAN_FAULT_CHAIN takes adc_data[0]
# through an XOR in a copy of the netlist. The chain still shifts with the
# ADC inputs held, and the run must fail on that chain once they toggle.
scan-shift-fault: scan-shift-adc-fault

scan-shift-adc-fault: NETLIST ?= $(LANE_DIR)/6_final.v
scan-shift-adc-fault:
	if output=$$(scripts/scan_shift.sh lane --netlist $(NETLIST) --report $(LANE_REPORT) --sim $(SCAN_SIM) \
	    --adc-fault $(SCAN_FAULT_CHAIN) --out $(SCAN_DIR)/adc_fault 2>&1); then \
	    echo "$$output"; echo "scan_shift.sh passed with adc_data feeding chain $(SCAN_FAULT_CHAIN)"; exit 1; \
	fi; \
	echo "$$output"; \
	grep -q "^chain $(SCAN_FAULT_CHAIN) fed from adc_data" <<< "$$output" || exit 1; \
	grep -Eq "^chain +$(SCAN_FAULT_CHAIN) .* FAIL  adc_data toggling" <<< "$$output" || exit 1; \
	grep -q "^SCAN FAIL$$" <<< "$$output"
