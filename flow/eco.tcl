# ============================================================================
# eco.tcl
# Threshold-voltage swap ECO on the routed database
# ============================================================================

source flow/common.tcl

read_level_libs SS
read_db $::env(IN_DB)
read_level_sdc
set_level_layers

set block [ord::get_db_block]
set stage 5_3_eco

# The three flavours of a cell share one layout apart from the implant, so
# a swap leaves every wire in place. A routed ECO that moved cells left the
# detailed router with 240,000 violations on nets it had not touched.
# Extraction rewrites the router's patch wires, which the DEF then loses,
# so the swaps are found in one session and applied to the routed database
# in a second.
if {$::env(ECO_PART) eq "apply"} {
    set handle [open $level_dir/$stage.swaps]
    set swaps [read $handle]
    close $handle
    foreach {name target} $swaps {
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $target]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "cannot swap $name to $target"
        }
        $inst swapMaster $master
    }
    puts "$stage: [expr {[llength $swaps] / 2}] cells swapped"
    write_db $::env(OUT_DB)
    exit
}

# The timer takes the extracted parasitics only through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/$stage.spef
read_spef $level_dir/$stage.spef
report_stage_timing $stage.before

# ============================================================================
# Setup at SS
# ============================================================================
# Each failing endpoint's path gives its cells to the next faster flavour
# (R to L, L to SL), slowest flavour first, one at a time, until the
# endpoint meets the margin. Each swap also speeds the hold paths through
# that cell, so no more cells change than the endpoint needs. At the top
# the routed repair and the finish stage that follow took 2.6 ps of it on
# R28, and a margin of 3 ps left the build at 3ef4f1f with +2.4 ps here, so
# the top's swaps aim at 8 ps.
set margin_ps [expr {$::env(LEVEL) eq "top" ? 8.0 : 3.0}]
set order {_R _L _SL}
set swapped {}

proc faster_master {master} {
    global order
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
        set from [lindex $order $i]
        if {[string match *_ASAP7_75t$from $master]} {
            set name [string range $master 0 end-[string length $from]][lindex $order $i+1]
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
    }
    return ""
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc endpoint_slack_ps {pin} {
    return [expr {[get_property $pin slack_max] * 1.0}]
}

# Paths are read in full before the first swap, since a swap rebuilds the
# timing graph under the path objects.
set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin_ps]
set failing {}
foreach end $ends {
    set cells {}
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash >= 0} {
            lappend cells [string range $name 0 $slash-1]
        }
    }
    lappend failing [list [get_full_name [$end pin]] $cells]
}
puts "$stage: [llength $failing] endpoints within $margin_ps ps at SS"

foreach item $failing {
    lassign $item endpoint_name cells
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
        set endpoint [get_ports $endpoint_name]
    }
    set candidates {}
    foreach name [lsort -unique $cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DLL* $master]} {
            continue
        }
        # Clock cells keep their flavour. R41 gave 21 cells of the register
        # tree, among them its 11 delay buffers, the next faster flavour
        # from the launch side of failing paths, which clocked the top's
        # registers 40 ps ahead of the lanes (flat skew across the levels
        # 103.6 ps) and moved one subtree against the others.
        if {[drives_clock $inst]} {
            continue
        }
        set rank [lsearch $order [string range $master [string last _ $master] end]]
        lappend candidates [list $rank $inst]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        if {[endpoint_slack_ps $endpoint] >= $margin_ps} {
            break
        }
        set inst [lindex $candidate 1]
        set target [faster_master [[$inst getMaster] getName]]
        if {$target eq ""} {
            continue
        }
        replace_cell [$inst getName] $target
        dict set swapped [$inst getName] $target
    }
    puts [format "%s: %s at %.1f ps" $stage $endpoint_name [endpoint_slack_ps $endpoint]]
}

# ============================================================================
# Reports
# ============================================================================
report_stage_timing $stage
write_stage_summary $stage [list swapped_cells [dict size $swapped]]
set handle [open $level_dir/$stage.swaps w]
dict for {name target} $swapped {
    puts $handle [list $name $target]
}
close $handle
