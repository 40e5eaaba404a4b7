# ============================================================================
# timing.tcl
# Setup and hold on extracted parasitics
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
read_level_libs $corner
read_db $::env(IN_DB)
read_level_sdc
set_flow_rc

set stage $::env(STAGE)
set name  [expr {$corner eq "SS" ? $stage : "${stage}_$corner"}]

# The session writes no database, since extraction rewrites the router's
# patch wires. Other corners read the parasitics that the SS session wrote.
if {$corner eq "SS"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $level_dir/$stage.spef
}
read_spef $level_dir/$stage.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $level_dir/$name.extracted.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $level_dir/$name.extracted.hold.rpt
report_checks -path_delay max
report_wns
report_tns

set handle [open $level_dir/$name.timing w]
puts $handle [format "%-16s %s"   stage $stage]
puts $handle [format "%-16s %s"   corner $corner]
puts $handle [format "%-16s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-16s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-16s %.1f" hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-16s %.1f" hold_tns_ps  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle
puts "Timing written to $level_dir/$name.timing"
