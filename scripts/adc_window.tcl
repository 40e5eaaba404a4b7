# ============================================================================
# adc_window.tcl
# ADC data-to-clock mismatch at the lane pins of the top
# ============================================================================

# The lane signs off its ADC window widened by ADC_WIDENED_PS each way, to
# cover the top's port buffers on data and clock. This session times the
# top at one corner with its derates and extracted parasitics, and takes
# for every ADC data pin of every lane how much later the data arrives
# than the clock (setup side) and how much earlier (hold side), both from
# the same port edge. The widening must cover the worst of them.
set failed [catch {
    source flow/common.tcl

    set corner  $::env(CORNER)
    set widened $::env(ADC_WIDENED_PS)
    set ::env(LEVEL) top
    read_level_libs $corner
    read_db $::env(DESIGN_DB)
    read_level_sdc
    read_spef $::env(SPEF)

    # Data and clock leave the same port edge.
    for {set lane 0} {$lane < 8} {incr lane} {
        set_input_delay -clock clk_adc$lane 0 [get_ports adc${lane}_data*]
    }

    puts [format "%-6s %-6s %5s %10s %10s %10s" corner lane bits setup_ps hold_ps result]
    set worst 0.0
    set count 0
    for {set lane 0} {$lane < 8} {incr lane} {
        set pins [get_pins u_lane$lane/adc_data*]
        if {[llength $pins] != 32} {
            error "u_lane$lane has [llength $pins] ADC data pins, not 32"
        }
        set late  -1e9
        set early -1e9
        foreach pin $pins {
            # A search frees the path ends of the one before.
            set setup_end [find_timing_paths -to $pin -path_delay max]
            if {$setup_end eq "" || ![$setup_end is_check]} {
                error "[get_full_name $pin] has no setup check"
            }
            set data_late   [sta::time_sta_ui [$setup_end data_arrival_time]]
            set clock_early [sta::time_sta_ui [$setup_end target_clk_delay]]
            set hold_end [find_timing_paths -to $pin -path_delay min]
            if {$hold_end eq "" || ![$hold_end is_check]} {
                error "[get_full_name $pin] has no hold check"
            }
            set data_early  [sta::time_sta_ui [$hold_end data_arrival_time]]
            set clock_late  [sta::time_sta_ui [$hold_end target_clk_delay]]
            set late  [expr {max($late,  $data_late - $clock_early)}]
            set early [expr {max($early, $clock_late - $data_early)}]
            incr count
        }
        set lane_worst [expr {max($late, $early)}]
        set worst [expr {max($worst, $lane_worst)}]
        puts [format "%-6s %-6d %5d %10.1f %10.1f %10s" $corner $lane 32 $late $early \
            [expr {$lane_worst <= $widened ? "PASS" : "FAIL"}]]
    }
    if {$worst > $widened} {
        puts [format "ADC WINDOW FAIL %s: mismatch %.1f ps over the lane's %.1f ps widening" \
            $corner $worst $widened]
        exit 1
    }
    puts [format "ADC WINDOW PASS %s: %d pins, worst mismatch %.1f ps within %.1f ps" \
        $corner $count $worst $widened]
} message]
if {$failed} {
    puts "ADC WINDOW FAIL: $message"
    exit 1
}
