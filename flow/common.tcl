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

proc read_cell_libs {} {
    global lib_dir vt_list
    foreach vt $vt_list {
        foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                       OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                       SEQ_%s_SS_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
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
    if {$gated} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                    dict set behind_gates [string map {\\ {}} [[$iterm getInst] getName]] 1
                }
            }
        }
    }

    set problems {}
    set excused 0
    foreach line $lines {
        if {[regexp {^\s+(\S+)/\w+$} $line -> inst] && [dict exists $behind_gates $inst]} {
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
