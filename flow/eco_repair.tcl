# ============================================================================
# eco_repair.tcl
# Routed-database repair of clock slew, slew and hold
# ============================================================================

source flow/common.tcl

# Sign-off found three small classes on the routed top (S07 and S08): register
# clock pins over 60 ps of slew at TT far from their leaf buffer, long
# cfg_data wires and scan-enable pins over 320 ps at SS and FF, and two
# scan inputs short of hold at FF. Each is found on the extracted
# parasitics at its own corner, one corner a session, and all are then
# repaired in one session at SS, where only the touched nets are routed
# again and every other wire stays.
set part   $::env(ECO_PART)
set stage  5_3_eco_repair
set lists  $level_dir/$stage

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
            dict set drivers [$inst getName] [format "%.1f ps at %s" $slew [get_full_name $pin]]
        }
    }
    dict for {name text} $drivers {
        puts "$::stage: slew $text, driver $name"
    }
    return [dict keys $drivers]
}

if {$part in {clock hold slew}} {
    read_level_libs [dict get {clock TT hold FF slew SS} $part]
    read_db $::env(IN_DB)
    read_level_sdc
    set_flow_rc
    read_spef $level_dir/5_3_eco.spef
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
    } else {
        write_list $lists.slew_FF [slew_drivers]

        # Hold endpoints within 3 ps at FF in func, since shift lost a
        # further 2.4 to 2.7 ps on the same paths in S07 and S08, and this
        # extraction read 1.1 ps kinder than sign-off's. A delay buffer
        # adds about 9 ps there.
        foreach end [find_timing_paths -path_delay min -slack_max 3.0 -group_path_count 200 \
                         -endpoint_path_count 1] {
            set pin [$end pin]
            if {[get_property $pin direction] ne "input"} { continue }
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

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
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
foreach name [read_list $lists.hold] {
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

# The estimate missed some of them, so each driver that extraction put
# over 300 ps at SS or FF gets a cell of at least twice its drive.
proc stronger_master {master} {
    if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind drive fast vt]} {
        return ""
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
set resized 0
foreach name [lsort -unique [concat [read_list $lists.slew_FF] [read_list $lists.slew]]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stage: no driver $name"
    }
    set target [stronger_master [[$inst getMaster] getName]]
    if {$target eq ""} {
        puts "$stage: no stronger cell for $name ([[$inst getMaster] getName])"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr resized
}
puts "$stage: $resized slew drivers made stronger"

# ============================================================================
# Legalization and routing of the touched nets
# ============================================================================
set touched {}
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

set added [expr {[llength [$block getInsts]] - [dict size $before]}]
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "$stage: $added cells added, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -droute_end_iter 16 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "$stage: detailed routing left $violations violations"
}

write_db $::env(OUT_DB)
write_stage_summary $stage [list clock_buffers $index hold_buffers $hold_count \
    cells_added $added nets_rerouted [dict size $touched] router_violations $violations]
