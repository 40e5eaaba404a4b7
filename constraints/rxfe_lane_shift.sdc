# ============================================================================
# rxfe_lane_shift.sdc
# Lane constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# In shift the clk_core port carries scan_clk, and the lane's test muxes put
# it on the clk_adc and clk_half roots as well.
set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/rxfe_margins.tcl

# ============================================================================
# Mode
# ============================================================================
# Shift mode selects scan_clk at every root and the scan input at every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_clock [at_mean_arrival scan_clk]

# ============================================================================
# Port budgets
# ============================================================================
# Every port has 3 ns each way against scan_clk.
set shift_share 3000

set shift_inputs [get_ports {adc_data* core_rst_n cfg_data* cfg_valid rsp_ready
                             pair_vote test_mode scan_en scan_in*}]
set_input_delay {*}$scan_clock -max $shift_share $shift_inputs
set_input_delay {*}$scan_clock -min 0            $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$scan_clock -max $shift_share $shift_outputs
set_output_delay {*}$scan_clock -min 0            $shift_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================
# adc_rst_n asserts asynchronously into the reset synchronizers, which
# test_mode masks downstream. The bound matches the functional mode.
set_max_delay -ignore_clock_latency -from [get_ports adc_rst_n] 400
set_false_path -hold -from [get_ports adc_rst_n]
