# ============================================================================
# rxfe_top_shift.sdc
# Top constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The root mux in top_io selects scan_clk for the top and every lane.
set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# The lane's timing view is written in func mode, where its ADC registers
# take clk_adc. In shift those registers run on scan_clk through the lane's
# test mux, but the view still checks adc_data against the lane's clk_adc
# pin, so each ADC clock port carries a clock at the scan period as the
# capture clock of those checks.
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name clk_adc$lane -period $scan_period [get_ports clk_adc$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/rxfe_margins.tcl

# The SRAM has only a typical view, so its delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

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

# The ADC data inputs count from scan_clk like every other input, since
# the ADC registers shift on scan_clk and take their scan input.
set shift_inputs [get_ports {adc*_data* mgmt_in_data* mgmt_in_valid mgmt_out_ready
                             test_mode scan_en scan_in*}]
set_input_delay {*}$scan_clock -max $shift_share $shift_inputs
set_input_delay {*}$scan_clock -min 0            $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$scan_clock -max $shift_share $shift_outputs
set_output_delay {*}$scan_clock -min 0            $shift_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# The resets still reach the synchronizers' asynchronous pins in shift,
# where test_mode masks them downstream. The bound matches the functional
# mode.
set reset_inputs [get_ports {rst_core_n rst_adc*_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 888.889
set_false_path -hold -from $reset_inputs
