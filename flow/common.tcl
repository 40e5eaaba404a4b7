# ============================================================================
# common.tcl
# Shared OpenROAD setup for every stage of both levels
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set level_dir    $::env(LEVEL_DIR)
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# ============================================================================
# Views
# ============================================================================
# The flow places and repairs at the slow corner (SS, 0.63 V, 100 C).
set vt_list {LVT RVT SLVT}

proc read_cell_lefs {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
}

proc read_cell_libs {{corner SS}} {
    global lib_dir vt_list
    foreach vt $vt_list {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }
}

# All corners in one session, for reports only. With several corners
# loaded a divided clock takes the slow latency up to its divider at the
# fast corner too, so repair runs with one corner a session instead.
set corner_list {SS TT FF}

proc read_corner_libs {{extra {}}} {
    global lib_dir vt_list corner_list
    define_corners {*}$corner_list
    foreach corner $corner_list {
        foreach vt $vt_list {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                           OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                           SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner]
            }
        }
        foreach file [string map [list CORNER $corner] $extra] {
            read_liberty -corner $corner $file
        }
    }
}

# Same list as synthesis, so repair never picks a flop without a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
                    DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_* DHL* DLL*}

proc set_flow_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, about three times an
    # M5 trunk, so clock nets are estimated on M5.
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Constraints
# ============================================================================
# An object query that matches nothing is an error while an SDC is read, so
# a renamed port or cell stops the stage instead of dropping a constraint.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# The flow times the scan links in the functional clocks, so that hold
# repair covers them. Sign-off holds scan_en in each mode instead. The
# enable's own fanout is left to the shift mode, and the lockup latch
# between the clk_adc and clk_half segments only ever runs on scan_clk.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    if {[llength [get_clocks -quiet clk_half]] && [llength [get_clocks -quiet clk_adc]]} {
        set_false_path -from [get_clocks clk_adc] -to [get_clocks clk_half]
        set_false_path -from [get_clocks clk_half] -to [get_clocks clk_adc]
    }
}

# The scan input pins and latches that a gated flop drives, through
# buffers, have no clocked start either.
proc scan_loads {net found} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set found [scan_loads [[$inst findITerm Y] getNet] $found]
        } else {
            dict set found [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
        }
    }
    return $found
}

# check_setup prints one line for each unconstrained endpoint. With gated
# set, registers behind an ICG are let off: OpenSTA passes no edge through
# an ICG whose SE is held at 1, as in shift, although sign-off times them.
proc require_constrained {label {gated 0}} {
    global level_dir
    set report $level_dir/$label.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $report
    set handle [open $report]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle

    set behind_gates {}
    set fed_by_gates {}
    if {$gated} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                    set flop [$iterm getInst]
                    dict set behind_gates [string map {\\ {}} [$flop getName]] 1
                    set output [$flop findITerm QN]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        set fed_by_gates [scan_loads [$output getNet] $fed_by_gates]
                    }
                }
            }
        }
    }

    set problems {}
    set excused 0
    foreach line $lines {
        if {[regexp {^\s+((\S+)/\w+)$} $line -> pin inst] &&
            ([dict exists $behind_gates $inst] || [dict exists $fed_by_gates $pin])} {
            incr excused
        } elseif {$line ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
            lappend problems $line
        }
    }
    if {$excused} {
        puts "$label: $excused endpoints behind clock gates held open by SE, timed at sign-off"
    }
    if {[llength $problems]} {
        puts [join $problems "\n"]
        error "$label: check_setup found problems, see $report"
    }
}

# ============================================================================
# Supplies
# ============================================================================
# Every supply pin must sit on a net of its own kind. New buffers get their
# supplies only from global_connect, so this runs after each stage.
proc require_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, first [lrange $open 0 4]"
    }
}

# ============================================================================
# Stage records
# ============================================================================
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} ||
                  [string match DECAP* [$master getName]] ||
                  [string match FILLER* [$master getName]] ||
                  [string match TAPCELL* [$master getName]]}]
}

proc cell_area_um2 {} {
    set block [ord::get_db_block]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] *
                                [ord::dbu_to_microns [$master getHeight]]}]
        incr count
    }
    return [list $count $area]
}

proc core_area_um2 {} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# One small text record a stage, read by the run table.
proc write_stage_summary {stage {extra {}}} {
    global level_dir
    lassign [cell_area_um2] count area
    set core [core_area_um2]
    set handle [open $level_dir/$stage.summary w]
    puts $handle [format "%-16s %s"    stage $stage]
    puts $handle [format "%-16s %d"    cells $count]
    puts $handle [format "%-16s %.1f"  cell_area_um2 $area]
    puts $handle [format "%-16s %.1f"  core_area_um2 $core]
    puts $handle [format "%-16s %.1f"  utilization_pct [expr {100.0 * $area / $core}]]
    if {[llength [sta::all_clocks]]} {
        puts $handle [format "%-16s %.1f"  wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        puts $handle [format "%-16s %.1f"  tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    }
    foreach {key value} $extra {
        puts $handle [format "%-16s %s" $key $value]
    }
    close $handle
    puts "Stage summary written to $level_dir/$stage.summary"
}

# ============================================================================
# Routing stages
# ============================================================================
# The tree and routing stages serve both levels. The top adds the SRAM's
# single view and the lane's timing view of the corner.
proc read_level_libs {{corner SS}} {
    global lib_dir
    read_cell_libs $corner
    if {$::env(LEVEL) eq "top"} {
        read_liberty $lib_dir/fakeregfile_32x46.lib
        read_liberty $::env(LANE_VIEWS)/rxfe_lane_$corner.lib
    }
}

proc read_level_sdc {} {
    set ::clock_tree_built 1
    read_sdc_strict constraints/rxfe_$::env(LEVEL)_func.sdc
    free_scan_enable
}

proc set_level_layers {} {
    if {$::env(LEVEL) eq "top"} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    } else {
        set_routing_layers -signal M2-M6 -clock M4-M6
    }
}

proc report_stage_timing {stage} {
    global level_dir
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        > $level_dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $level_dir/$stage.hold.rpt
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts [format "%s corner %s: setup %.1f ps, hold %.1f ps" $stage $name \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    report_tns
    report_wns
    report_worst_slack -min
}
