# ============================================================================
# flat_timing.tcl
# Flat timing of rxfe_top with its eight lanes
# ============================================================================

set started [clock milliseconds]

set mode     $::env(MODE)
set corner   $::env(CORNER)
set scope    $::env(SCOPE)
set flat_dir $::env(FLAT_DIR)
if {$scope eq "flat"} {
    set session ${mode}_$corner
} else {
    set session ${scope}_$mode
}
set report  $flat_dir/$session.rpt
set summary $flat_dir/$session.summary
file delete -force $report $summary $flat_dir/$session.lanes.sdc

set lanes {0 1 2 3 4 5 6 7}
set step_times {}

proc step_done {label} {
    global started step_times
    lappend step_times $label [expr {([clock milliseconds] - $started) / 1000.0}]
    puts [format "%-14s %8.1f s" $label [lindex $step_times end]]
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc has_loads {name} {
    set pins [[sta::find_pin $name] connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr loads
        }
    }
    $pins finish
    return [expr {$loads > 0}]
}

proc ruled {title} {
    set rule [string repeat = 78]
    return "\n$rule\n$title\n$rule"
}

# OpenSTA gives INF for a pin without a slack, which Tcl reads as a double.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e29}]
}

proc names {objects} {
    set found {}
    foreach object $objects {
        lappend found [get_full_name $object]
    }
    return $found
}

# ============================================================================
# Mode constants
# ============================================================================
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1.
# The lane's ICG test enable is scan_en or test_mode, so shift's constants
# on those ports would leave every gated register untimed. The constants
# are then moved to the pins that must hold them: the select pins of every
# clock mux and the SE pin of every scan flop, each at the value that the
# ports give it. The ports and the clock gates stay free. Func keeps its
# constants on the ports unless one of them would hold an ICG enable at 1.
proc mode_pins {} {
    set pins {}
    foreach inverter [names [get_cells -quiet -hierarchical *u_select_inv]] {
        set mux [string range $inverter 0 end-[string length .u_select_inv]]
        lappend pins {*}[get_pins [list $mux.u_select_inv/A $mux.u_gate1/B]]
    }
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
    lappend pins {*}[get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
    return $pins
}

proc gate_enables {} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    return [concat [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"] \
                   [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]]
}

proc held_enables {} {
    set held {}
    foreach pin [gate_enables] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
    return $held
}

proc apply_mode_constants {} {
    global mode mode_ports held_pins constants_on
    foreach value {0 1} {
        if {[dict exists $held_pins $value]} {
            unset_case_analysis [dict get $held_pins $value]
        }
    }
    set held_pins {}
    dict for {port value} $mode_ports {
        ::port_case_analysis $value [get_ports $port]
    }
    set constants_on ports
    if {$mode ne "shift" && ![llength [held_enables]]} {
        return
    }

    set values {}
    foreach pin [mode_pins] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            dict lappend values $value $pin
        }
    }
    dict for {port value} $mode_ports {
        unset_case_analysis [get_ports $port]
    }
    dict for {value pins} $values {
        ::port_case_analysis $value $pins
    }
    set held_pins $values
    set constants_on pins
}

# ============================================================================
# ADC inputs
# ============================================================================
# The ADC registers run on scan_clk in shift, behind the lane's test clock
# mux, and on the flat design the SDC's mean scan_clk arrival is mostly the
# top's. Each adc_data bus is counted instead from the register nearest
# the mean arrival at the registers it feeds, as the lane's own SDC counts
# it. A bus that reaches no register, as into a lane view, keeps the SDC's
# reference.
proc adc_buses {} {
    set buses {}
    foreach port [names [get_ports -quiet adc*_data*]] {
        regexp {^(adc\d*_data)} $port -> bus
        dict set buses $bus 1
    }
    return [lsort [dict keys $buses]]
}

# {bus {pin registers mean_ps pin_ps}}
proc adc_references {clock} {
    sta::worst_slack_cmd max
    set references {}
    foreach bus [adc_buses] {
        set arrivals {}
        foreach pin [get_fanout -from [get_ports $bus*] -endpoints_only -flat] {
            set register [get_cells -of_objects $pin]
            if {[get_property $register ref_name] eq "rxfe_lane"} {
                continue
            }
            foreach clock_pin [get_pins -of_objects $register] {
                if {![get_property $clock_pin is_register_clock]} {
                    continue
                }
                set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
                if {![dict exists $times $clock]} {
                    error "[get_full_name $clock_pin] has no rising $clock"
                }
                dict set arrivals [get_full_name $clock_pin] [lindex [dict get $times $clock] 1]
            }
        }
        if {![dict size $arrivals]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set best {}
        set distance 1e30
        dict for {name time} $arrivals {
            if {abs($time - $mean) < $distance} {
                set distance [expr {abs($time - $mean)}]
                set best $name
            }
        }
        dict set references $bus [list $best [dict size $arrivals] [ps $mean] \
                                      [ps [dict get $arrivals $best]]]
    }
    return $references
}

# The clocks that the paths of each adc_data bus start on
proc adc_clocks {} {
    set found {}
    foreach bus [adc_buses] {
        set clocks {}
        foreach path [find_timing_paths -from [get_ports $bus*] -path_delay min_max \
                          -group_path_count 1000 -endpoint_path_count 1] {
            dict set clocks [get_name [get_property $path startpoint_clock]] 1
        }
        dict set found $bus [dict keys $clocks]
    }
    return $found
}

# ============================================================================
# Constraint read
# ============================================================================
# set_case_analysis on test_mode and scan_en is taken over by the mode
# constants above, while the SDC is read, so that at_mean_arrival already
# sees the clocks that the final constants give. set_input_delay on the
# ADC ports against scan_clk is moved to their own registers' reference.
proc read_mode_sdc {file} {
    global mode_ports held_pins adc_references
    set mode_ports {}
    set held_pins {}
    set adc_references {}

    rename ::set_case_analysis ::port_case_analysis
    proc ::set_case_analysis {value objects} {
        set ports {}
        foreach object $objects {
            lappend ports [get_full_name $object]
        }
        if {[llength $ports] != 1 || [lindex $ports 0] ni {test_mode scan_en}} {
            return [::port_case_analysis $value $objects]
        }
        dict set ::mode_ports [lindex $ports 0] $value
        apply_mode_constants
    }

    rename ::set_input_delay ::sdc_input_delay
    proc ::set_input_delay {args} {
        set index [lsearch -exact $args -clock]
        if {$index < 0 || [lindex $args $index+1] ne "scan_clk"} {
            return [::sdc_input_delay {*}$args]
        }
        if {![info exists ::adc_references_read]} {
            set ::adc_references [adc_references scan_clk]
            set ::adc_references_read 1
        }

        # Ports of a moved bus, and the rest
        set options [lrange $args 0 end-1]
        set moved {}
        set others {}
        foreach port [lindex $args end] {
            set name [get_full_name $port]
            if {[regexp {^(adc\d*_data)\[} $name -> bus] && [dict exists $::adc_references $bus]} {
                dict lappend moved $bus $port
            } else {
                lappend others $port
            }
        }
        if {[llength $others]} {
            ::sdc_input_delay {*}$options $others
        }

        set reference [lsearch -exact $options -reference_pin]
        if {$reference >= 0} {
            set options [lreplace $options $reference $reference+1]
        }
        dict for {bus ports} $moved {
            set pin [get_pins [lindex [dict get $::adc_references $bus] 0]]
            ::sdc_input_delay {*}$options -reference_pin $pin $ports
        }
    }

    set failed [catch {read_sdc_strict $file} message]
    rename ::set_case_analysis {}
    rename ::port_case_analysis ::set_case_analysis
    rename ::set_input_delay {}
    rename ::sdc_input_delay ::set_input_delay
    unset -nocomplain ::adc_references_read
    if {$failed} {
        error $message
    }
    if {[dict size $mode_ports] != 2} {
        error "$file holds {[dict keys $mode_ports]}, not test_mode and scan_en"
    }
}

# ============================================================================
# Lane constraint recorder
# ============================================================================
# The lane SDC runs in a second interpreter whose constraint commands only
# record their arguments. Object queries return {kind pattern} pairs, and
# any command not defined here stops the run.
proc record_lane_sdc {file} {
    set recorder [interp create]
    $recorder eval {
        set ::clock_tree_built 1
        set ::recorded {}

        proc query {kind arguments} {
            set patterns [lsearch -all -inline -not -glob $arguments -*]
            return [list $kind [lindex $patterns end]]
        }
        proc get_clocks {args} { query clock $args }
        proc get_ports  {args} { query port  $args }
        proc get_pins   {args} { query pin   $args }
        proc get_cells  {args} { query cell  $args }
        proc all_clocks  {} { list clock * }
        proc all_inputs  {} { list port inputs }
        proc all_outputs {} { list port outputs }
        proc at_mean_arrival {clock} { list -clock $clock }

        proc source {file} {
            if {$file ni {constraints/rxfe_margins.tcl /opt/signoff/sdc.tcl}} {
                error "lane SDC sources $file"
            }
            lappend ::recorded [list source $file]
        }
    }
    foreach command {create_clock create_generated_clock set_propagated_clock
                     set_clock_uncertainty set_timing_derate set_case_analysis
                     set_driving_cell set_load set_input_delay set_output_delay
                     set_max_delay set_min_delay set_false_path set_multicycle_path
                     set_clock_groups set_disable_timing set_max_transition} {
        $recorder eval [list proc $command args "lappend ::recorded \[list $command \$args\]"]
    }

    set handle [open $file]
    set text [read $handle]
    close $handle
    $recorder eval $text
    set recorded [$recorder eval {set ::recorded}]
    interp delete $recorder
    return $recorded
}

proc is_object {word} {
    return [expr {[llength $word] == 2 && [lindex $word 0] in {clock port pin cell}}]
}

proc flat_clock {name lane} {
    set names [dict create clk_core clk_core clk_adc clk_adc$lane \
                           clk_half clk_half_$lane scan_clk scan_clk]
    if {![dict exists $names $name]} {
        error "lane clock $name has no counterpart at the top"
    }
    return [dict get $names $name]
}

proc flat_object {word lane} {
    lassign $word kind name
    switch -- $kind {
        clock   { return "\[get_clocks [flat_clock $name $lane]\]" }
        pin     { return "\[get_pins u_lane$lane/$name\]" }
        default { error "lane $kind $name has no flat translation" }
    }
}

# ============================================================================
# Endpoints
# ============================================================================
# An endpoint is an output port or a pin with a setup or recovery check,
# not held constant. It is timed when it has a setup slack.
proc endpoint_census {} {
    set census [dict create checked 0 timed 0 hold 0 ports 0 instance_pins 0]
    set untimed {}
    set no_hold {}
    set outputs {}
    foreach port [all_outputs] {
        dict set outputs [get_full_name $port] 1
    }
    foreach pin [sta::endpoints] {
        if {[sta::pin_sim_logic_value $pin] ne "X"} {
            continue
        }
        set name [get_full_name $pin]
        set port [expr {[$pin is_top_level_port] && [dict exists $outputs $name]}]
        set checked $port
        if {!$port} {
            set edges [[lindex [$pin vertices] 0] in_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] in {setup recovery}} {
                    set checked 1
                    break
                }
            }
            $edges finish
        }
        if {!$checked} {
            continue
        }

        dict incr census checked
        if {$port} {
            dict incr census ports
        } elseif {[get_property [$pin instance] ref_name] eq "rxfe_lane"} {
            dict incr census instance_pins
        }
        if {[finite [get_property $pin slack_max]]} {
            dict incr census timed
        } else {
            lappend untimed $name
        }
        if {[finite [get_property $pin slack_min]]} {
            dict incr census hold
        } else {
            lappend no_hold $name
        }
    }
    return [list $census [lsort $untimed] [lsort $no_hold]]
}

# ============================================================================
# Clock sinks
# ============================================================================
proc level_of {pin} {
    if {[regexp {^(u_lane\d)/} $pin -> level]} {
        return $level
    }
    return top
}

# {row {count min max}} for the sinks of the clocks, in ps, with row all
# over the sinks proper and rows sram and divider beside it
proc sink_rows {latencies clocks dividers} {
    set rows {}
    foreach clock $clocks {
        if {![dict exists $latencies $clock]} {
            error "$clock reaches no register"
        }
        dict for {pin corners} [dict get $latencies $clock] {
            set name [get_full_name $pin]
            set time [ps [lindex $corners 1]]
            if {$name in $dividers} {
                set keys divider
            } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_32x46"} {
                set keys sram
            } else {
                set keys [list [level_of $name] all]
            }
            foreach key $keys {
                if {[dict exists $rows $key]} {
                    lassign [dict get $rows $key] count minimum maximum
                    dict set rows $key [list [incr count] [expr {min($minimum, $time)}] \
                                            [expr {max($maximum, $time)}]]
                } else {
                    dict set rows $key [list 1 $time $time]
                }
            }
        }
    }
    if {![dict exists $rows all]} {
        error "{$clocks} reach no sink"
    }
    return $rows
}

proc spread_of {row} {
    lassign $row count minimum maximum
    return [expr {$maximum - $minimum}]
}

# OpenSTA keeps its thread count under its own namespace.
proc set_thread_count {count} {
    sta::set_thread_count $count
}

set failed [catch {
    # ========================================================================
    # Libraries and netlists
    # ========================================================================
    source flow/common.tcl

    set corner_list [list $corner]
    set extra_libs [list $lib_dir/fakeregfile_32x46.lib]
    if {$scope eq "top"} {
        lappend extra_libs $::env(LANE_VIEWS)/rxfe_lane_$corner.lib
    }
    read_corner_libs $extra_libs

    switch -- $scope {
        flat {
            read_verilog $::env(LANE_NETLIST)
            read_verilog $::env(TOP_NETLIST)
            link_design rxfe_top
            set sdc_level top
        }
        lane {
            read_verilog $::env(LANE_NETLIST)
            link_design rxfe_lane
            set sdc_level lane
        }
        top {
            read_verilog $::env(TOP_NETLIST)
            link_design rxfe_top
            set sdc_level top
        }
        default {
            error "scope $scope is none of flat, lane, top"
        }
    }
    step_done link

    # ========================================================================
    # Parasitics
    # ========================================================================
    # Without parasitics the run only serves to develop the script, and the
    # summary refuses it as a result.
    set spef_files {}
    if {$scope ne "lane"} {
        lappend spef_files $::env(TOP_SPEF) {}
    }
    if {$scope eq "lane"} {
        lappend spef_files $::env(LANE_SPEF) {}
    } elseif {$scope eq "flat"} {
        foreach lane $lanes {
            lappend spef_files $::env(LANE_SPEF) u_lane$lane
        }
    }

    set floating 0
    if {$::env(NO_SPEF) eq "1"} {
        set parasitics none
        puts "No parasitics read, development run"
    } else {
        foreach {file path} $spef_files {
            if {![file readable $file]} {
                error "parasitics $file missing"
            }
            if {$path eq ""} {
                read_spef $file
            } else {
                read_spef -path $path $file
            }
        }
        set parasitics spef

        # A net that crosses into a lane is complete only with both files,
        # so every driver with a load must come out annotated.
        set annotation_file $flat_dir/$session.annotation.rpt
        report_parasitic_annotation -report_unannotated > $annotation_file
        set handle [open $annotation_file]
        set section {}
        set missing {}
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
                set section [expr {$partial eq "" ? "none" : "partial"}]
            } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
                if {$section eq "partial" || [has_loads $name]} {
                    lappend missing $name
                } else {
                    incr floating
                }
            }
        }
        close $handle
        if {[llength $missing]} {
            error "[llength $missing] drivers lack parasitics, first [lrange $missing 0 4]"
        }
    }
    step_done parasitics

    # ========================================================================
    # Level constraints
    # ========================================================================
    if {![file readable /opt/signoff/sdc.tcl]} {
        error "/opt/signoff/sdc.tcl is not readable"
    }
    set ::clock_tree_built 1
    set sdc_file constraints/rxfe_${sdc_level}_$mode.sdc
    read_mode_sdc $sdc_file

    set mux_count [expr {[llength [get_cells -quiet -hierarchical *u_select_inv]]}]
    set scan_count [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]]
    set gate_count [llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
    if {$constants_on eq "pins"} {
        set expected [expr {2 * $mux_count + $scan_count}]
        set held 0
        dict for {value pins} $held_pins {
            incr held [llength $pins]
        }
        if {$held != $expected} {
            error "the mode ports hold $held of the $expected clock mux select and scan enable pins"
        }
    }
    set stopped [held_enables]
    if {[llength $stopped]} {
        error "[llength $stopped] clock gate enables held at 1, first [names [lrange $stopped 0 2]]"
    }
    step_done level_sdc

    # ========================================================================
    # Lane constraints
    # ========================================================================
    # Clocks, case values, margins and port environment of the lane are
    # already set by the top constraints or replaced by the real top logic.
    # Clock definitions and exceptions inside the lane are moved onto each
    # instance. An exception from a lane port is left to the top port that
    # drives it, whose own exception bounds the whole path.
    set added {}
    set not_added {}
    set half_clocks {}
    set lane_sdc constraints/rxfe_lane_$mode.sdc

    if {$scope eq "flat"} {
        set port_owners {adc_rst_n rst_adc%d_n}
        set covered {
            create_clock          "the top clock on the same net reaches the lane pin"
            set_propagated_clock  "set by the top constraints"
            set_clock_uncertainty "same margins file as the top"
            set_timing_derate     "same margins file as the top"
            set_case_analysis     "the mode constants cover the lane's clock muxes and scan flops"
            set_driving_cell      "lane pins are driven by top cells"
            set_load              "lane pins load top cells"
            set_input_delay       "the budget is replaced by the real top path"
            set_output_delay      "the budget is replaced by the real top path"
            source                "margins and arrival procedures, read by the top constraints"
        }

        foreach entry [record_lane_sdc $lane_sdc] {
            lassign $entry command arguments
            if {[dict exists $covered $command]} {
                lappend not_added [list $command [dict get $covered $command]]
                continue
            }
            if {$command ni {create_generated_clock set_max_delay set_false_path}} {
                error "$lane_sdc: $command has no flat translation"
            }

            # Lane ports
            set ports {}
            foreach word $arguments {
                if {[is_object $word] && [lindex $word 0] eq "port"} {
                    lappend ports [lindex $word 1]
                }
            }
            if {$command eq "create_generated_clock"} {
                if {$ports ne "clk_core"} {
                    error "$lane_sdc: generated clock sourced from {$ports}"
                }
            } elseif {[llength $ports] == 1 && [dict exists $port_owners $ports]} {
                foreach lane $lanes {
                    set owner [format [dict get $port_owners $ports] $lane]
                    set drivers [names [get_fanin -to [get_pins u_lane$lane/$ports] \
                                            -startpoints_only -flat]]
                    if {$drivers ne $owner} {
                        error "u_lane$lane/$ports is driven from {$drivers}, not from $owner"
                    }
                }
                set owner [string map {%d N} [dict get $port_owners $ports]]
                lappend not_added [list "$command -from $ports" "the top port $owner bounds the whole path"]
                continue
            } elseif {[llength $ports]} {
                error "$lane_sdc: $command on lane ports {$ports} has no flat translation"
            }

            # Translation to each instance. The lane's clk_core port is fed
            # from the top's clk_core port.
            foreach lane $lanes {
                set words {}
                set previous {}
                foreach word $arguments {
                    if {$previous eq "-name"} {
                        set word [flat_clock $word $lane]
                        lappend half_clocks $word
                    } elseif {$word eq {port clk_core}} {
                        set word {[get_ports clk_core]}
                    } elseif {[is_object $word]} {
                        set word [flat_object $word $lane]
                    }
                    lappend words $word
                    set previous $word
                }

                switch -- $command {
                    create_generated_clock {
                        set reason "lane $lane clk_half, defined on the root mux behind the divider"
                    }
                    set_max_delay {
                        set reason "lane $lane crossing through rxfe_sync, bounded to one period"
                    }
                    set_false_path {
                        set reason "lane $lane crossing between unrelated clocks, no hold check"
                    }
                }
                lappend added $reason "$command [join $words]"
            }
        }

        if {[llength $half_clocks]} {
            lappend added "the top constraints set propagation before these clocks existed" \
                "set_propagated_clock \[get_clocks {$half_clocks}\]"
            lappend added "margins again, so that the new clocks carry the same uncertainty" \
                "source constraints/rxfe_margins.tcl"
        }

        set handle [open $flat_dir/$session.lanes.sdc w]
        puts $handle "# [string repeat = 76]"
        puts $handle "# $session.lanes.sdc"
        puts $handle "# Lane constraints on the flat top, written by flat_timing.tcl"
        puts $handle "# [string repeat = 76]"
        foreach {reason command} $added {
            puts $handle "\n# $reason"
            puts $handle $command
        }
        close $handle
        read_sdc_strict $flat_dir/$session.lanes.sdc
    }
    step_done lane_sdc

    # ========================================================================
    # Slack
    # ========================================================================
    set setup_wns [ps [sta::worst_slack_cmd max]]
    set hold_wns  [ps [sta::worst_slack_cmd min]]
    set setup_tns [ps [sta::total_negative_slack_cmd max]]
    set hold_tns  [ps [sta::total_negative_slack_cmd min]]
    set setup_violators [sta::endpoint_violation_count max]
    set hold_violators  [sta::endpoint_violation_count min]

    # Neither the lane nor the top constrains clk_adc against clk_half, so
    # any such path is timed as synchronous and is listed for review.
    set half_crossings {}
    foreach clock $half_clocks {
        regexp {(\d+)$} $clock -> lane
        foreach {from to} [list clk_adc$lane $clock $clock clk_adc$lane] {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                           -path_delay min_max -group_path_count 1]
            if {[llength $paths]} {
                set first [lindex $paths 0]
                lappend half_crossings [format "%-24s %s to %s" "$from to $to" \
                    [get_full_name [get_property $first startpoint]] \
                    [get_full_name [get_property $first endpoint]]]
            }
        }
    }
    step_done slack

    # ========================================================================
    # Endpoints
    # ========================================================================
    lassign [endpoint_census] census untimed no_hold

    # In shift every ADC path starts on scan_clk, and the ADC ports keep
    # their hold check in every mode.
    set adc_clocks [adc_clocks]
    if {$mode eq "shift"} {
        dict for {bus clocks} $adc_clocks {
            if {$clocks ne "scan_clk"} {
                error "$bus paths start on {$clocks}, not on scan_clk"
            }
        }
    }
    if {$scope ne "top"} {
        set adc_ends [get_fanout -from [get_ports adc*_data*] -endpoints_only -flat]
        set adc_no_hold {}
        foreach pin $adc_ends {
            if {![finite [get_property $pin slack_min]]} {
                lappend adc_no_hold [get_full_name $pin]
            }
        }
        if {[llength $adc_no_hold]} {
            error "[llength $adc_no_hold] ADC register inputs without a hold check, first [lrange $adc_no_hold 0 2]"
        }
    }

    set check_file $flat_dir/$session.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $check_file
    set handle [open $check_file]
    set check_lines [split [string trim [read $handle]] "\n"]
    close $handle
    set unconstrained 0
    set unclocked 0
    foreach line $check_lines {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
            switch -glob -- $kind {
                "unconstrained endpoint*" { set unconstrained $count }
                "unclocked register*"     { set unclocked $count }
                default                   { error "check_setup: $line" }
            }
        } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
            error "check_setup line not understood: $line"
        }
    }
    step_done endpoints

    # ========================================================================
    # Clock insertion
    # ========================================================================
    # Latency is taken midway between early and late at each sink, from the
    # top's clock port. The clk_half divider flop of every lane is clocked
    # at the lane's clock root, ahead of the tree, so it is the root of
    # clk_half and no clk_core sink. SRAM clock pins are shown beside the
    # registers and left out of the skew, as sign-off leaves macros out.
    set dividers {}
    set insertion {}
    set sections {}
    if {$scope eq "flat"} {
        foreach lane $lanes {
            set found {}
            foreach pin [get_fanin -to [get_pins u_lane$lane/u_clk.u_half_mux.u_gate0/A] \
                             -startpoints_only -flat] {
                if {[get_property $pin is_register_clock]} {
                    lappend found [get_full_name $pin]
                }
            }
            if {[llength $found] != 1} {
                error "u_lane$lane: expected one clk_half divider flop, found {$found}"
            }
            lappend dividers {*}$found
        }

        set latencies [::clock_arrival::latencies {}]
        if {$mode eq "func"} {
            # Every clk_adc and clk_half sink must lie in its own lane,
            # because the clock-to-clock exceptions cover all paths between
            # the clocks.
            foreach lane $lanes {
                foreach clock [list clk_adc$lane clk_half_$lane] {
                    dict for {pin corners} [dict get $latencies $clock] {
                        if {[level_of [get_full_name $pin]] ne "u_lane$lane"} {
                            error "$clock reaches [get_full_name $pin] outside u_lane$lane"
                        }
                    }
                }
            }
            set adc_rows {}
            foreach lane $lanes {
                dict set adc_rows $lane [sink_rows $latencies clk_adc$lane $dividers]
            }
            set groups [list clk_core clk_core clk_half $half_clocks]
        } else {
            set groups [list scan_clk scan_clk]
        }

        foreach {label clocks} $groups {
            set rows [sink_rows $latencies $clocks $dividers]
            lappend sections $label $rows
            lassign [dict get $rows all] count minimum maximum
            dict set insertion $label [list $minimum $maximum [expr {$maximum - $minimum}]]
        }

        # clk_adc, one clock a lane, with the skew of the worst lane
        if {$mode eq "func"} {
            set adc_table {}
            set minimum 1e30
            set maximum -1e30
            set skew 0
            set total 0
            dict for {lane rows} $adc_rows {
                lassign [dict get $rows all] count low high
                dict set adc_table u_lane$lane [dict get $rows all]
                incr total $count
                set minimum [expr {min($minimum, $low)}]
                set maximum [expr {max($maximum, $high)}]
                set skew [expr {max($skew, $high - $low)}]
            }
            dict set adc_table all [list $total $minimum $maximum]
            lappend sections clk_adc $adc_table
            dict set insertion clk_adc [list $minimum $maximum $skew]
        }
    }
    step_done insertion

    # ========================================================================
    # Report
    # ========================================================================
    set handle [open $report w]
    if {$scope eq "flat"} {
        puts $handle "Flat timing of rxfe_top, mode $mode, corner $corner\n"
        puts $handle [format "%-14s %s" "top netlist"  $::env(TOP_NETLIST)]
        puts $handle [format "%-14s %s" "lane netlist" $::env(LANE_NETLIST)]
    } else {
        puts $handle "Timing of rxfe_$scope alone, mode $mode, corner $corner\n"
        puts $handle [format "%-14s %s" netlist $::env([string toupper $scope]_NETLIST)]
        if {$scope eq "top"} {
            puts $handle [format "%-14s %s" "lane view" $::env(LANE_VIEWS)/rxfe_lane_$corner.lib]
        }
    }
    if {$parasitics eq "spef"} {
        foreach {file path} $spef_files {
            if {$path eq "" || $path eq "u_lane0"} {
                puts $handle [format "%-14s %s%s" SPEF $file \
                                  [expr {$path eq "" ? "" : ", read for each of u_lane0..7"}]]
            }
        }
        puts $handle [format "%-14s %s" annotation "every driver with a load, $floating drivers without loads left out"]
    } else {
        puts $handle [format "%-14s %s" parasitics "none, development run"]
    }
    if {$scope eq "flat"} {
        puts $handle [format "%-14s %s, %s" constraints $sdc_file $session.lanes.sdc]
    } else {
        puts $handle [format "%-14s %s" constraints $sdc_file]
    }

    puts $handle [ruled Slack]
    puts $handle [format "%-6s %14s %14s %10s" check wns_ps tns_ps violators]
    puts $handle [format "%-6s %14.1f %14.1f %10d" setup $setup_wns $setup_tns $setup_violators]
    puts $handle [format "%-6s %14.1f %14.1f %10d" hold  $hold_wns  $hold_tns  $hold_violators]

    puts $handle [ruled "Mode constants"]
    dict for {port value} $mode_ports {
        puts $handle [format "%-10s %s" $port $value]
    }
    if {$constants_on eq "ports"} {
        puts $handle "Held on the ports, where no clock gate enable comes out at 1."
    } else {
        puts $handle "Held on $mux_count clock muxes (select pins) and $scan_count scan flops (SE)\
                      at the values that the ports give them. The ports and the $gate_count\
                      clock gates are left free."
        dict for {value pins} $held_pins {
            puts $handle [format "  %d pins at %s, first %s" [llength $pins] $value \
                              [lindex [names $pins] 0]]
        }
    }
    puts $handle "\nADC inputs, the clocks their paths start on, and the register, among those\
                  each bus feeds, from which its scan_clk delays count:"
    puts $handle [format "  %-10s %-10s %9s %8s %8s  %s" bus clocks registers mean_ps pin_ps reference]
    dict for {bus clocks} $adc_clocks {
        if {[dict exists $adc_references $bus]} {
            lassign [dict get $adc_references $bus] pin count mean time
            puts $handle [format "  %-10s %-10s %9d %8.1f %8.1f  %s" $bus [join $clocks ,] \
                              $count $mean $time $pin]
        } else {
            puts $handle [format "  %-10s %-10s %9s %8s %8s  %s" $bus [join $clocks ,] - - - \
                              "as the SDC gives"]
        }
    }

    puts $handle [ruled Endpoints]
    puts $handle "An endpoint is an output port or a pin with a setup or recovery check, not held\
                  constant. It is timed when it has a setup slack."
    puts $handle ""
    puts $handle [format "%-28s %8d" endpoints [dict get $census checked]]
    puts $handle [format "%-28s %8d" "timed" [dict get $census timed]]
    puts $handle [format "%-28s %8d" "untimed" [llength $untimed]]
    puts $handle [format "%-28s %8d" "with a hold check" [dict get $census hold]]
    puts $handle [format "%-28s %8d" "output ports" [dict get $census ports]]
    puts $handle [format "%-28s %8d" "lane view pins" [dict get $census instance_pins]]
    puts $handle [format "%-28s %8d" "unconstrained, check_setup" $unconstrained]
    puts $handle [format "%-28s %8d" "unclocked, check_setup" $unclocked]
    if {[llength $untimed]} {
        puts $handle "\nUntimed:"
        foreach name [lrange $untimed 0 19] {
            puts $handle "  $name"
        }
    }
    puts $handle "\nWithout a hold check, first 20:"
    foreach name [lrange $no_hold 0 19] {
        puts $handle "  $name"
    }
    if {[llength $no_hold] > 20} {
        puts $handle "  ... [expr {[llength $no_hold] - 20}] more"
    } elseif {![llength $no_hold]} {
        puts $handle "  none"
    }
    puts $handle "\ncheck_setup, listed in $session.check_setup.rpt:"
    if {[join $check_lines] eq ""} {
        puts $handle "  clean"
    }
    puts $handle [join [lrange $check_lines 0 19] "\n"]
    if {[llength $check_lines] > 20} {
        puts $handle "  ... [expr {[llength $check_lines] - 20}] more lines"
    }

    if {$scope eq "flat"} {
        puts $handle [ruled "Lane constraints"]
        puts $handle "Added from $lane_sdc:"
        foreach {reason command} $added {
            puts $handle "  $command"
        }
        if {![llength $added]} {
            puts $handle "  none"
        }
        puts $handle "Not added:"
        foreach item [lsort -unique $not_added] {
            puts $handle [format "  %-32s %s" {*}$item]
        }
        if {[llength $half_clocks]} {
            puts $handle "Timed paths between clk_adc and clk_half of a lane, without exception:"
            if {[llength $half_crossings]} {
                foreach item $half_crossings {
                    puts $handle "  $item"
                }
            } else {
                puts $handle "  none"
            }
        }

        puts $handle [ruled "Clock insertion from the top's ports"]
        puts $handle "Mean of early and late arrival at each sink, in ps. Row all holds the\
                      register sinks of both levels, and sets the insertion and skew. Each lane\
                      has a clk_adc of its own from its clk_adcN port, so the clk_adc skew is the\
                      worst lane's spread."
        foreach {label rows} $sections {
            puts $handle ""
            puts $handle [format "%-10s %-8s %6s %10s %10s %10s" clock sinks count min_ps max_ps spread_ps]
            foreach key [concat [lsort [lsearch -all -inline -not -regexp [dict keys $rows] {^(all|sram|divider)$}]] \
                                all sram divider] {
                if {[dict exists $rows $key]} {
                    lassign [dict get $rows $key] count minimum maximum
                    puts $handle [format "%-10s %-8s %6d %10.1f %10.1f %10.1f" $label $key $count \
                                      $minimum $maximum [expr {$maximum - $minimum}]]
                }
            }
        }
        puts $handle "\nDividers, clk_half roots:"
        foreach pin $dividers {
            puts $handle "  $pin"
        }
    }

    puts $handle [ruled "Run time"]
    foreach {label seconds} $step_times {
        puts $handle [format "%-14s %8.1f s" $label $seconds]
    }

    puts $handle [ruled "Worst setup paths, 20 per group"]
    close $handle
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded >> $report

    set handle [open $report a]
    puts $handle [ruled "Worst hold paths, 20 per group"]
    close $handle
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
    step_done paths
} message]

# ============================================================================
# Summary
# ============================================================================
# One line for the summary table. A crash leaves no line at all.
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set handle [open $summary w]
if {$failed} {
    puts $handle [format "scope=%s mode=%s corner=%s status=error seconds=%.0f message=%s" \
                      $scope $mode $corner $seconds [string map {"\n" " "} $message]]
    close $handle
    puts $errorInfo
    puts "flat_timing $session: ERROR $message"
    exit 1
}

set clock_fields {}
foreach clock {clk_core clk_half clk_adc scan_clk} {
    if {[dict exists $insertion $clock]} {
        set value [format "%.1f/%.1f/%.1f" {*}[dict get $insertion $clock]]
    } else {
        set value -
    }
    lappend clock_fields "${clock}_ps=$value"
}
puts $handle [format "scope=%s mode=%s corner=%s status=done parasitics=%s constants=%s\
                      setup_wns_ps=%.1f hold_wns_ps=%.1f setup_tns_ps=%.1f hold_tns_ps=%.1f\
                      setup_violators=%d hold_violators=%d endpoints=%d timed=%d untimed=%d\
                      hold_endpoints=%d output_ports=%d view_pins=%d unconstrained=%d\
                      unclocked=%d %s seconds=%.0f" \
                  $scope $mode $corner $parasitics $constants_on \
                  $setup_wns $hold_wns $setup_tns $hold_tns $setup_violators $hold_violators \
                  [dict get $census checked] [dict get $census timed] [llength $untimed] \
                  [dict get $census hold] [dict get $census ports] [dict get $census instance_pins] \
                  $unconstrained $unclocked [join $clock_fields] $seconds]
close $handle
puts "flat_timing $session: done in [format %.0f $seconds] s"
exit 0
