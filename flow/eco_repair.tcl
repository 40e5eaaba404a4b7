# ============================================================================
# eco_repair.tcl
# Routed-database repair of clock slew, slew and hold
# ============================================================================

source flow/common.tcl
source flow/route_cuts.tcl

# Sign-off found three small classes on the routed top (S07 and S08): register
# clock pins over 60 ps of slew at TT far from their leaf buffer, long
# cfg_data wires and scan-enable pins over 320 ps at SS and FF, and two
# scan inputs short of hold at FF. Each is found on the extracted
# parasitics at its own corner, one corner a session, and all are then
# repaired in one session at SS, where only the touched nets are routed
# again and every other wire stays. The make rule runs rounds of extract,
# find and repair until a round finds nothing (flow/route.mk).
#
# ECO_PART: extract, clock (TT), hold (FF: hold and slew), hold_shift (FF),
# slew (SS), setup (SS), skew (SS), apply
# (edits, legalization, incremental global route, written as the round's
# pre-route database), route (detailed route of that database; make runs it
# again with more nets routed again when the router stops, see
# flow/eco_repair_route.sh).
set part   $::env(ECO_PART)
set stage  5_3_eco_repair
set lists  $level_dir/$stage
# The finders read the parasitics of the round's database, which the
# extract part writes in a session of its own: extraction rewrites the
# router's patch wires, so no session that extracts writes a database.
set spef   $level_dir/$stage.spef

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc write_list {file items} {
    set handle [open $file w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}

proc read_list {file} {
    set handle [open $file]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $items ""]
}

# ============================================================================
# Find: clock pins at TT, hold at FF
# ============================================================================
# Logic cells of the same function, by drive: the first of at least twice
# the drive, else the strongest above it
proc stronger_logic_master {master} {
    if {![regexp {^(.+)x(p?\d+)_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
        return ""
    }
    set sizes {p33 0.33 p5 0.5 p67 0.67 1 1 1p5 1.5 2 2 3 3 4 4 5 5 6 6 8 8 10 10 12 12 16 16}
    if {![dict exists $sizes $drive]} {
        return ""
    }
    set current [dict get $sizes $drive]
    set found ""
    dict for {size value} $sizes {
        if {$value <= $current} { continue }
        set name ${kind}x${size}_ASAP7_75t_$vt
        if {[[ord::get_db] findMaster $name] eq "NULL"} { continue }
        set found $name
        if {$value >= 2 * $current} { break }
    }
    return $found
}

# The next cell of at least twice the drive, for buffers, inverters and
# scan flops; a flop without one takes the strongest above it.
proc stronger_master {master} {
    if {[regexp {^(SDF[HL])x(\d+)_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
        set found ""
        foreach size {2 3 4} {
            if {$size <= $drive} { continue }
            set found ${kind}x${size}_ASAP7_75t_$vt
            if {$size >= 2 * $drive} { break }
        }
        return $found
    }
    if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind drive fast vt]} {
        return [stronger_logic_master $master]
    }
    foreach size {2 3 4 5 6 8 10 11 12 13 16 24} {
        if {$size < 2 * $drive} { continue }
        foreach suffix {"" f} {
            set name ${kind}x$size${suffix}_ASAP7_75t_$vt
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
    }
    return ""
}

# Drivers of any pin over 300 ps of slew, 20 ps below the limit, on the
# extracted parasitics of this session
proc slew_drivers {} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 300.0} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[[$inst getMaster] isBlock]} { continue }
            # Buffers, inverters and cells with a stronger size are
            # repaired (see the repair below); the rest are printed, so that
            # the rounds end.
            set master [[$inst getMaster] getName]
            if {![regexp {^(INV|BUF)x} $master] && [stronger_master $master] eq ""} {
                puts [format "%s: slew %.1f ps at %s, driver %s (%s) left as it is" $::stage \
                    $slew [get_full_name $pin] [$inst getName] [[$inst getMaster] getName]]
                continue
            }
            dict set drivers [$inst getName] [format "%.1f ps at %s" $slew [get_full_name $pin]]
        }
    }
    dict for {name text} $drivers {
        puts "$::stage: slew $text, driver $name"
    }
    return [dict keys $drivers]
}

if {$part eq "extract"} {
    read_level_libs SS
    read_db $::env(IN_DB)
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

# ============================================================================
# Route: detailed route of the round's pre-route database
# ============================================================================
# The router can stop on a routed database, on nets that the repair did not
# touch: DRT-1231 (a pin without access point) and DRT-0206 (a pin that the
# net's wires do not reach). flow/eco_repair_route.sh then lists those nets in
# $lists.reroute, and this part destroys their wires as well before it
# routes. A line "*" destroys every signal wire and keeps the guides. A route
# that leaves violations writes its database, from which the next attempt
# routes the nets that the violations name again.
if {$part eq "route"} {
    read_level_libs SS
    read_db $::env(IN_DB)
    read_level_sdc
    set_level_layers
    set_flow_rc
    set block [ord::get_db_block]
    set entries {}
    if {[file exists $lists.reroute]} {
        set entries [read_list $lists.reroute]
    }
    set destroyed {}
    if {"*" in $entries} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend destroyed [$net getName]
            }
        }
        puts "$stage: every signal wire destroyed, [llength $destroyed] nets routed from their guides"
    } else {
        foreach entry $entries {
            lassign [split $entry "\t"] kind name
            if {$kind eq "pin"} {
                # The router escapes brackets in names; the database may not
                set cut [string last / $name]
                set inst_name [string range $name 0 [expr {$cut - 1}]]
                set inst [$block findInst [string map {\\ ""} $inst_name]]
                if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
                if {$inst eq "NULL"} { error "$stage: no instance for router pin $name" }
                set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$stage: no net on router pin $name" }
                set net [$iterm getNet]
            } elseif {$kind eq "net"} {
                set net [$block findNet [string map {\\ ""} $name]]
                if {$net eq "NULL"} { set net [$block findNet $name] }
                if {$net eq "NULL"} { error "$stage: no net $name" }
            } else {
                error "$stage: unparsed line in $lists.reroute: $entry"
            }
            if {[$net isSpecial]} { continue }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend destroyed [$net getName]
            puts "$stage: [$net getName] routed again after the router stopped on $kind $name"
        }
    }
    # After an attempt that left a fault against a supply net, the cells
    # with a signal pin under the strap pair next to it move clear of the
    # pair, as in the apply part, and their nets are routed again.
    if {[string match *_left_in.odb $::env(IN_DB)]} {
        global_route -start_incremental
        set moved_nets [move_off_strap_bands $block $lists.drc.rpt $stage]
        foreach name $moved_nets {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend destroyed $name
        }
        global_route -end_incremental
        check_placement -verbose
    }
    detailed_route -output_drc $lists.drc.rpt -droute_end_iter 16 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        write_db $level_dir/${stage}_left.odb
        error "$stage: detailed routing left $violations violations, see $lists.drc.rpt"
    }
    write_db $::env(OUT_DB)
    set counts [read_list $lists.apply_counts]
    write_stage_summary $stage [concat [join $counts] \
        [list nets_rerouted_after_stop [llength [lsort -unique $destroyed]] router_violations $violations]]
    exit
}

# Clock cells by flavour, slowest first
set flavours {R L SL}

proc flavour_step {master step} {
    if {![regexp {^((?:BUF|INV|ICG)\S*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    set name $base[lindex $::flavours $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# clk_core arrivals at SS, earliest first: a list of {ps pin}
proc skew_times {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set times {}
    dict for {pin corners} $latencies {
        foreach seconds [dict values $corners] {
            lappend times [list [sta::time_sta_ui $seconds] $pin]
        }
    }
    return [lsort -real -index 0 $times]
}

# The clock cells from a register clock pin up to the root
proc clock_chain {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    while {[llength $cells] < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { break }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { break }
        lappend cells $inst
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} { break }
        set iterm $input
    }
    return $cells
}

# Register clock pins below a clock cell
proc clock_sinks_below {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} { continue }
            set below [$load getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$below getMaster] getName]]} {
                incr count [clock_sinks_below $below]
            } else {
                incr count
            }
        }
    }
    return $count
}

# When no sink's own driver can step, R46's second round stood at 84.9 ps
# with the early drivers all at R and the late ones all at SLVT, and a
# stronger or weaker drive at those cells widened the spread (90.4 ps),
# because their inputs load the branch above. The search tries each cell
# on the chains of the sinks within 3 ps of either end, one flavour step
# each way, and takes the step that brings the spread within the target
# with the fewest sinks below it, or else the one that narrows it most,
# until the spread is within the target or no step narrows it (six steps
# at most). The steps keep every footprint.
proc skew_search {target stage} {
    set steps {}
    for {set round 0} {$round < 6} {incr round} {
        set times [skew_times]
        set low  [lindex $times 0 0]
        set high [lindex $times end 0]
        if {$high - $low <= $target} { break }
        set early {}
        set late {}
        foreach entry $times {
            lassign $entry time pin
            if {$time < $low + 3.0} {
                foreach inst [clock_chain $pin] { dict set early $inst 1 }
            }
            if {$time > $high - 3.0} {
                foreach inst [clock_chain $pin] { dict set late $inst 1 }
            }
        }
        set candidates {}
        foreach inst [dict keys $early] {
            if {![dict exists $late $inst]} { lappend candidates $inst }
        }
        foreach inst [dict keys $late] {
            if {![dict exists $early $inst]} { lappend candidates $inst }
        }
        set within {}
        set narrowest {}
        foreach inst $candidates {
            set master [[$inst getMaster] getName]
            foreach step {-1 1} {
                set name [flavour_step $master $step]
                if {$name eq ""} { continue }
                $inst swapMaster [[ord::get_db] findMaster $name]
                set trial [skew_times]
                $inst swapMaster [[ord::get_db] findMaster $master]
                set spread [expr {[lindex $trial end 0] - [lindex $trial 0 0]}]
                if {$spread >= $high - $low - 0.05} { continue }
                set sinks [clock_sinks_below $inst]
                set option [list $inst $name $spread $sinks]
                if {$spread <= $target && ($within eq "" || $sinks < [lindex $within 3])} {
                    set within $option
                }
                if {$narrowest eq "" || $spread < [lindex $narrowest 2]} {
                    set narrowest $option
                }
            }
        }
        set choice [expr {$within ne "" ? $within : $narrowest}]
        if {$choice eq ""} {
            puts [format "%s: skew search found no step that narrows %.1f ps" $stage [expr {$high - $low}]]
            break
        }
        lassign $choice inst name spread sinks
        puts [format "%s: skew search step %s from %s to %s, %d sinks below, spread %.1f ps" $stage \
            [$inst getName] [[$inst getMaster] getName] $name $sinks $spread]
        $inst swapMaster [[ord::get_db] findMaster $name]
        dict set steps [$inst getName] $name
    }
    return $steps
}

if {$part in {clock hold hold_shift slew setup skew}} {
    if {$part eq "hold_shift"} {
        read_cell_libs FF
        read_liberty $lib_dir/fakeregfile_32x46.lib
        read_liberty $::env(LANE_VIEWS)/rxfe_lane_shift_FF.lib
        read_db $::env(IN_DB)
        set ::clock_tree_built 1
        read_sdc_strict constraints/rxfe_$::env(LEVEL)_shift.sdc
    } else {
        read_level_libs [dict get {clock TT hold FF slew SS setup SS skew SS} $part]
        read_db $::env(IN_DB)
        read_level_sdc
    }
    set_flow_rc
    read_spef $spef
    set found {}
    if {$part eq "clock"} {
        # Register clock pins over 57 ps, 3 ps below the sign-off limit
        foreach pin [all_registers -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} { continue }
            set slew [get_property $pin slew_max]
            if {$slew > 57.0} {
                lappend found [get_full_name $pin]
                puts [format "%s: clock pin %s %.1f ps" $stage [get_full_name $pin] $slew]
            }
        }
    } elseif {$part eq "slew"} {
        set found [slew_drivers]
    } elseif {$part eq "hold_shift"} {
        # Paths launched in a lane at FF in shift, on the lane's shift view,
        # keep 20 ps. In shift the lane's clk_half registers take the scan
        # clock ahead of the divider, 26 ps earlier than the func view's
        # arc at u_lane2/stat_prod[11]. The view's early clock-to-output
        # arc is also longer than the lane's own fastest path (R42 at
        # u_lane2/stat_prod[22], 188.6 ps here and 172.3 ps from the lane's
        # clock pin in flat timing), so flat timing reads these paths 15.2
        # to 16.0 ps worse than the view (u_acc2.prod_in[22] +18.0 ps here,
        # +2.1 ps flat), and 20 ps leaves the flat +3 ps with 1 ps to spare.
        foreach end [find_timing_paths -path_delay min -slack_max 20.0 -group_path_count 100000 \
                         -endpoint_path_count 1] {
            set pin [$end pin]
            if {[get_property $pin direction] ne "input"} { continue }
            set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $end startpoint]]]
            if {![[$start getMaster] isBlock]} { continue }
            lappend found [get_full_name $pin]
            puts [format "%s: shift hold %s %.1f ps" $stage [get_full_name $pin] \
                [sta::time_sta_ui [$end slack]]]
        }
    } elseif {$part eq "skew"} {
        # clk_core skew at SS kept within 75 ps, 5 ps below the limit. The
        # tree is balanced on estimated clock wires, and extraction read
        # R42's register clock pins from 24 ps earlier to 30 ps later than
        # the estimate did (87.0 ps of skew against 70.4). The cell that
        # drives an early sink takes the next slower flavour and the cell
        # that drives a late one the next faster, which keeps every
        # footprint and wire, so no clock net is routed again.
        set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
        set times {}
        dict for {pin corners} $latencies {
            foreach seconds [dict values $corners] {
                lappend times [list [sta::time_sta_ui $seconds] $pin]
            }
        }
        set times [lsort -real -index 0 $times]
        set low  [lindex $times 0 0]
        set high [lindex $times end 0]
        puts [format "%s: clk_core skew %.1f ps at SS (%.1f to %.1f ps)" $stage \
            [expr {$high - $low}] $low $high]
        if {$high - $low > 75.0} {
            set steps {}
            foreach entry $times {
                lassign $entry time pin
                set step 0
                if {$time < $high - 75.0} { set step -1 }
                if {$time > $low + 75.0}  { set step 1 }
                if {$step == 0} { continue }
                set net [[sta::sta_to_db_pin $pin] getNet]
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} { continue }
                    set name [[$iterm getInst] getName]
                    if {[dict exists $steps $name] && [dict get $steps $name] != $step} {
                        dict set steps $name 0
                    } else {
                        dict set steps $name $step
                    }
                }
            }
            dict for {name step} $steps {
                set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
                set target [expr {$step == 0 ? "" : [flavour_step $master $step]}]
                if {$target eq ""} {
                    puts "$stage: skew driver $name ($master) left as it is"
                    continue
                }
                lappend found "$name\t$target"
                puts "$stage: skew driver $name from $master to $target"
            }
            if {[llength $found] == 0} {
                dict for {name target} [skew_search 75.0 $stage] {
                    lappend found "$name\t$target"
                }
            }
        }
    } elseif {$part eq "setup"} {
        # Setup endpoints within the repair margin at SS. Placement estimates
        # read the routed top several picoseconds kinder than extraction,
        # so setup is repaired here on the extracted parasitics.
        foreach end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                         -group_path_count 100000 -endpoint_path_count 1] {
            lappend found [get_full_name [$end pin]]
            puts [format "%s: setup %s %.1f ps" $stage [get_full_name [$end pin]] \
                [sta::time_sta_ui [$end slack]]]
        }
    } else {
        write_list $lists.slew_FF [slew_drivers]

        # Hold endpoints within 3 ps at FF in func, since shift lost a
        # further 2.4 to 2.7 ps on the same paths in S07 and S08, and this
        # extraction read 1.1 ps kinder than sign-off's. A delay buffer
        # adds about 9 ps there. Paths launched in a lane keep 9 ps: flat
        # timing read them 5.3 ps worse than the lane views do (R35,
        # eq3_data[3] +3.6 ps here and -1.8 ps flat at FF), and 8.0 ps
        # worse in R38 (u_lane1/rsp_data[24] to u_mgmt.rsp_data_q[56],
        # +9.5 ps at the top and +1.5 ps flat), so they keep 12 ps.
        # Every endpoint under 12 ps is read, not only the worst 400 paths.
        foreach end [find_timing_paths -path_delay min -slack_max 12.0 -group_path_count 100000 \
                         -endpoint_path_count 1] {
            set pin [$end pin]
            if {[get_property $pin direction] ne "input"} { continue }
            set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $end startpoint]]]
            set margin [expr {[[$start getMaster] isBlock] ? 12.0 : 3.0}]
            if {[sta::time_sta_ui [$end slack]] >= $margin} { continue }
            lappend found [get_full_name $pin]
            puts [format "%s: hold %s %.1f ps" $stage [get_full_name $pin] \
                [sta::time_sta_ui [$end slack]]]
        }
    }
    write_list $lists.$part $found
    exit
}

# ============================================================================
# Repair at SS
# ============================================================================
read_level_libs SS
read_db $::env(IN_DB)
read_level_sdc
set_level_layers
set_flow_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Skew flavours first, so that their cells count as unchanged and no net of
# theirs is routed again
set skew_swaps 0
foreach entry [read_list $lists.skew] {
    lassign [split $entry "\t"] name target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stage: no skew driver $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr skew_swaps
}
puts "$stage: $skew_swaps clock cells in another flavour for skew"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Setup on the extracted parasitics of the round, by sizing only. Buffering
# needs global routes of every net, and the routed database has them only
# for the nets that it routes again.
set setup_count [llength [read_list $lists.setup]]
if {$setup_count > 0} {
    read_spef $spef
    puts [format "%s: setup WNS %.1f ps on extracted parasitics, %d endpoints listed" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_count]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    puts [format "%s: setup WNS %.1f ps after sizing" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
set setup_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr setup_resized
    }
}
puts "$stage: $setup_resized cells resized for setup"
estimate_parasitics -placement

# Clock pins: a buffer beside each group of far sinks on one leaf net
set index 0
set clock_pins {}
# A pin is looked up by its escaped name, and a bus bit of a macro by its
# plain one. A name that matches nothing stops the stage.
proc find_pin {name} {
    set pin [get_pins -quiet [escaped $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1} {
        error "$::stage: no single pin $name"
    }
    return $pin
}

foreach name [read_list $lists.clock] {
    set pin [find_pin $name]
    dict lappend clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net_name pins} $clock_pins {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name clk_slew_buffer_$index -net_name clk_slew_net_$index
    incr index
}
puts "$stage: $index clock buffers"

# Hold: a delay buffer in front of each short input
set hold_count 0
foreach name [lsort -unique [concat [read_list $lists.hold] [read_list $lists.hold_shift]]] {
    set pin [find_pin $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name hold_eco_$hold_count -net_name hold_eco_net_$hold_count
    incr hold_count
}
puts "$stage: $hold_count hold buffers"

# Slew and load with a quarter of the limit in hand, since the estimate
# read under the limit where extraction read 390 ps. scan_en is held
# constant in both modes, so repair would leave its tree alone, and its
# case analysis is lifted while repair runs. test_mode keeps its own,
# since its net meets the dont_touch clock mux.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# The estimate missed some of them. A driver that extraction put over
# 300 ps at SS or FF is cured where the slew comes from:
# - more than 12 loads: the wire's resistance, not the driver, gives the
#   slew (in R27 a BUFx24 had 23 ps at its output and 325 ps at scan-enable
#   pins 30 um away). Its loads are split by location, halving the longer
#   side of their box until a group has at most 12, and each group gets a
#   BUFx6f at its centre, so that every net is short;
# - a load over 60 um from the driver gets a repeater half way;
# - otherwise the driver gets a cell of at least twice its drive.
# Load groups of at most $limit pins, each a list of {pin x y}
proc split_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

proc centre_um {loads} {
    set x 0
    set y 0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    set count [llength $loads]
    return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

set resized 0
set split_buffers 0
set repeaters 0
foreach name [lsort -unique [concat [read_list $lists.slew_FF] [read_list $lists.slew]]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stage: no driver $name"
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        error "$stage: driver $name has no output net"
    }
    # A scan flop takes a stronger size rather than a buffer behind it,
    # which would lengthen its functional paths (four rsp_data_q flops of
    # R28 drove 304 to 311 ps at SS as SDFHx1).
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        set target [stronger_master $master]
        if {$target eq ""} {
            puts "$stage: no stronger flop for $name ($master)"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $target]
        puts "$stage: flop $name from $master to $target"
        incr resized
        continue
    }
    # A logic driver takes a stronger cell of its function in place. R41
    # kept three AO21x1 and AO32x1 drivers at 320 to 330 ps at SS through
    # every round, and the sign-off failed them on the 320 ps limit.
    if {![regexp {^(INV|BUF)x} $master]} {
        set target [stronger_master $master]
        if {$target eq ""} {
            puts "$stage: no stronger cell for $name ($master), left as it is"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $target]
        puts "$stage: logic driver $name from $master to $target"
        incr resized
        continue
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} { continue }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend loads [list [find_pin $pin_name] $x $y]
    }
    if {[llength $loads] > 12} {
        set groups [split_groups $loads 12]
        foreach group $groups {
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R \
                -load_pins [lmap load $group { lindex $load 0 }] -location [centre_um $group] \
                -buffer_name slew_split_$split_buffers -net_name slew_split_net_$split_buffers
            incr split_buffers
        }
        puts "$stage: $name drove [llength $loads] loads, now [llength $groups] buffers"
        continue
    }
    set far 0
    foreach load $loads {
        lassign $load pin x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {[ord::dbu_to_microns $distance] <= 60.0} { continue }
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
                            [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
            -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
        incr repeaters
        incr far
    }
    if {$far > 0} {
        puts "$stage: $name has $far loads over 60 um away, each with a repeater"
        continue
    }
    set target [stronger_master [[$inst getMaster] getName]]
    if {$target eq ""} {
        puts "$stage: no stronger cell for $name ([[$inst getMaster] getName])"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr resized
}
puts "$stage: $resized slew drivers made stronger, $split_buffers split buffers, $repeaters repeaters"

# ============================================================================
# Legalization and routing of the touched nets
# ============================================================================
# Cells with a signal pin under an M5 strap pair next to a fault that the
# detailed route left against a supply net move clear of the pair (see
# flow/route_cuts.tcl); each round reads the route stage's report again and
# finds them gone.
set moved_nets [move_off_strap_bands $block $level_dir/5_2_route.drc.rpt $stage]
set touched {}
foreach net_name $moved_nets {
    dict set touched $net_name 1
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]}]
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
require_supplies

set line_nets 0
dict for {net_name where} [worker_line_nets $block] {
    puts "$stage: $net_name is cut on a gcell line at $where, routed again"
    dict set touched $net_name 1
    incr line_nets
}

set added [expr {[llength [$block getInsts]] - [dict size $before]}]
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "$stage: $added cells added, [dict size $touched] nets routed again"

global_route -end_incremental
write_db $::env(OUT_DB)
write_list $lists.apply_counts [list "skew_swaps $skew_swaps" "setup_resized $setup_resized" "clock_buffers $index" "hold_buffers $hold_count" \
    "slew_resized $resized" "slew_split_buffers $split_buffers" "slew_repeaters $repeaters" \
    "cells_added $added" "nets_rerouted [dict size $touched]" "nets_cut_on_gcell_lines $line_nets"]
