# ============================================================================
# adc.mk
# ADC data-to-clock mismatch of the routed top
# ============================================================================

ADC_DIR        := build/checks/adc
ADC_WIDENED_PS := 10
ADC_CORNERS    := SS FF

.PHONY: adc-window adc-window-fault

# The lane's ADC window is 10 ps wider each way than the top's, for the
# top's port buffers. Each corner is timed in a session of its own.
adc-window:
	mkdir -p $(ADC_DIR)
	for corner in $(ADC_CORNERS); do \
	    LEVEL_DIR=$(ADC_DIR) CORNER=$$corner ADC_WIDENED_PS=$(ADC_WIDENED_PS) \
	    DESIGN_DB=$(TOP_DIR)/6_final.odb SPEF=$(TOP_DIR)/6_final.spef \
	    $(OPENROAD) scripts/adc_window.tcl 2>&1 | grep -v STA-1212 \
	        | tee $(ADC_DIR)/adc_window_$$corner.log || exit 1; \
	    grep -q "^ADC WINDOW PASS $$corner" $(ADC_DIR)/adc_window_$$corner.log || exit 1; \
	done

# Planted fault: a widening of 0.1 ps must fail at FF.
adc-window-fault:
	mkdir -p $(ADC_DIR)
	if LEVEL_DIR=$(ADC_DIR) CORNER=FF ADC_WIDENED_PS=0.1 \
	    DESIGN_DB=$(TOP_DIR)/6_final.odb SPEF=$(TOP_DIR)/6_final.spef \
	    $(OPENROAD) scripts/adc_window.tcl > $(ADC_DIR)/adc_window_fault.log 2>&1; then \
	    echo "adc_window.tcl passed with a 0.1 ps widening"; exit 1; \
	fi
	grep "^ADC WINDOW FAIL FF: mismatch" $(ADC_DIR)/adc_window_fault.log
