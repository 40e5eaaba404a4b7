# ============================================================================
# droute.tcl
# Detailed routing
# ============================================================================

source flow/common.tcl

read_level_libs
read_db $level_dir/5_1_grt.odb
read_level_sdc
set_flow_rc
set_level_layers

# The top reached one violation by the 24th round and its later rounds,
# two minutes each, left it there (run R24). The nets of any violation
# left after 24 rounds are rerouted by droute_fix.tcl instead.
detailed_route -output_drc $level_dir/5_2_route.drc.rpt -droute_end_iter 24 \
    -save_guide_updates -verbose 1

set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas]

write_db $level_dir/5_2_route.odb
write_stage_summary 5_2_route [list router_violations $violations antenna_nets $antenna_nets]
if {$violations > 0} {
    puts "detailed routing left $violations violations, see $level_dir/5_2_route.drc.rpt"
}
if {$antenna_nets ne "0"} {
    puts "check_antennas reports $antenna_nets"
}
