# ============================================================================
# rxfe_lane_func.sdc
# Lane constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
set core_period  888.889
set half_period  1777.778
set adc_period   888.889

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc  -period $adc_period  [get_ports clk_adc]

# clk_half is defined on the root mux behind the divider register, because a
# generated clock on the divider's own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clk.u_half_mux.u_mux/Y]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/rxfe_margins.tcl

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds the scan enable and the test clock muxes off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set half_clock [at_mean_arrival clk_half]
set adc_clock  [at_mean_arrival clk_adc]

# ============================================================================
# Port budgets
# ============================================================================
# The split assumes a register right behind every port on both sides.
# Of the 888.889 ps period, 27 ps go to setup uncertainty and 560 ps to the
# top, which has up to 430 um of spine wire between a lane pin and top_mgmt.
# The lane keeps about 302 ps for clock-to-output or pin-to-register inside
# its north edge. Each side holds its outputs 20 ps past its own mean clock
# edge, so each sees a 20 ps minimum input delay. The clk_half outputs are
# caught on the next clk_core edge in the top, so their budget is the same
# 302 ps counted within the clk_half period.
set top_share      560
set hold_share     20
set hold_release   [expr {-$hold_share}]
set half_top_share [expr {$half_period - $core_period + $top_share}]

# ADC
# The ADC bus is source-synchronous, so its window counts from clk_adc at
# the lane pin, as at the top. The top's port buffers on data and clock
# differ by their mismatch and by OCV, so the lane holds a window 10 ps
# wider each way than the top's 60 to 400 ps. OpenSTA keeps one reference
# for a port's delays, so both bounds move together.
set adc_inputs  [get_ports adc_data*]
set adc_widened 10
set_input_delay  -clock clk_adc -max [expr {400 + $adc_widened}] $adc_inputs
set_input_delay  -clock clk_adc -min [expr {60 - $adc_widened}]  $adc_inputs

# Configuration, response, votes and core reset
set core_inputs  [get_ports {cfg_data* cfg_valid rsp_ready pair_vote core_rst_n}]
set core_outputs [get_ports {eq_data* eq_valid cfg_ready rsp_data* rsp_valid slip_vote}]
set_input_delay  {*}$core_clock -max $top_share      $core_inputs
set_input_delay  {*}$core_clock -min $hold_share     $core_inputs
set_output_delay {*}$core_clock -max $top_share      $core_outputs
set_output_delay {*}$core_clock -min $hold_release   $core_outputs

# Statistics
set stat_outputs [get_ports stat_*]
set_output_delay {*}$half_clock -max $half_top_share $stat_outputs
set_output_delay {*}$half_clock -min $hold_release   $stat_outputs

# Test
set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$core_clock -max $top_share      $test_inputs
set_input_delay  {*}$core_clock -min $hold_share     $test_inputs
set_output_delay {*}$core_clock -max $top_share      $test_outputs
set_output_delay {*}$core_clock -min $hold_release   $test_outputs

# ============================================================================
# Asynchronous crossings
# ============================================================================
# clk_adc and clk_core are unrelated. The Gray write pointer, the hand-over
# flags and the core reset cross through rxfe_sync, and the buffer words are
# read only after their pointer has passed it. One period bounds each path,
# so no two bits of a pointer change are seen a cycle apart.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core] $adc_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc] $core_period

# Between unrelated clocks a hold check has no meaning, and the
# synchronizers take whatever arrives.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# clk_adc and clk_half are unrelated too, since clk_half is divided from
# clk_core. No functional register joins them. The one path is the scan
# link from the clk_adc lockup latch into the SI pin of the first clk_half
# flop, which only moves in shift, on scan_clk. It is bounded like the
# other crossings and its hold is dropped. Nothing runs from clk_half to
# clk_adc, so that direction has no exception.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_half] $adc_period
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_half]

# adc_rst_n asserts asynchronously into both reset synchronizers. The bound
# is the lane's share of one clk_adc period.
set_max_delay -ignore_clock_latency -from [get_ports adc_rst_n] 400
set_false_path -hold -from [get_ports adc_rst_n]
