# ============================================================================
# scan_restitch.tcl
# Scan chains reordered by clock leaf after the tree stage
# ============================================================================

# Sourced by the top's tree stage once every flop sits on its final leaf
# (a leaf buffer or a clock gate). The chains were stitched by location
# after global placement, before the gates took their flops, so a shift
# link often joined two flops on different leaves. Such a link sees the
# skew of two leaves and most of the hold buffers sat on such links
# (record r22). Each run of top flops between a chain's lockup latch and
# its output is reordered here so that the flops of one leaf follow each
# other: leaves by nearest neighbour from the run's entry, flops within a
# leaf by nearest neighbour too. The run keeps its entry net, its length
# and its last flop, so the chain report of the placement stage stays
# true. Buffers left without a load are removed.

set block [ord::get_db_block]

proc restitch_is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The flop whose QN reaches this SI pin through buffers, or NULL when the
# link starts at a latch, a lane pin or a port.
proc restitch_scan_source {si} {
    set net [$si getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[restitch_is_flop $inst]} {
            return $inst
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            error "scan_restitch: inverter [$inst getName] on the scan link of [[$si getInst] getName]"
        } else {
            return NULL
        }
    }
    error "scan_restitch: no source within 64 stages for [[$si getInst] getName]"
}

proc restitch_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
        error "scan_restitch: clock net of [$inst getName] has no driver"
    }
    return [[$driver getInst] getName]
}

proc restitch_nearest {insts x y} {
    set best {}
    set best_d 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set d [expr {double($ix - $x) ** 2 + double($iy - $y) ** 2}]
        if {$best eq "" || $d < $best_d} {
            set best $inst
            set best_d $d
        }
    }
    return $best
}

# Orders a run: leaves by nearest neighbour from the entry, the last flop's
# leaf last and the last flop at its end.
proc restitch_order {run} {
    set last [lindex $run end]
    set last_leaf [restitch_leaf $last]
    set leaves {}
    foreach flop $run {
        dict lappend leaves [restitch_leaf $flop] $flop
    }
    lassign [[lindex $run 0] getLocation] x y
    set order {}
    set remaining [dict keys $leaves]
    while {[llength $remaining]} {
        set pick {}
        if {[llength $remaining] == 1} {
            set pick [lindex $remaining 0]
        } else {
            set best_d 0
            foreach leaf $remaining {
                if {$leaf eq $last_leaf} {
                    continue
                }
                set near [restitch_nearest [dict get $leaves $leaf] $x $y]
                lassign [$near getLocation] ix iy
                set d [expr {double($ix - $x) ** 2 + double($iy - $y) ** 2}]
                if {$pick eq "" || $d < $best_d} {
                    set pick $leaf
                    set best_d $d
                }
            }
        }
        set idx [lsearch -exact $remaining $pick]
        set remaining [lreplace $remaining $idx $idx]
        set members [dict get $leaves $pick]
        if {$pick eq $last_leaf} {
            set idx [lsearch -exact $members $last]
            set members [lreplace $members $idx $idx]
        }
        while {[llength $members]} {
            set near [restitch_nearest $members $x $y]
            lappend order $near
            lassign [$near getLocation] x y
            set idx [lsearch -exact $members $near]
            set members [lreplace $members $idx $idx]
        }
    }
    lappend order $last
    if {[llength $order] != [llength $run]} {
        error "scan_restitch: a run of [llength $run] flops was reordered to [llength $order]"
    }
    return $order
}

proc restitch_cross_links {run} {
    set cross 0
    for {set i 1} {$i < [llength $run]} {incr i} {
        if {[restitch_leaf [lindex $run $i]] ne [restitch_leaf [lindex $run $i-1]]} {
            incr cross
        }
    }
    return $cross
}

# ============================================================================
# Runs
# ============================================================================
set restitch_next {}
set restitch_starts {}
set restitch_flops 0
foreach inst [$block getInsts] {
    if {![restitch_is_flop $inst]} {
        continue
    }
    incr restitch_flops
    set source [restitch_scan_source [$inst findITerm SI]]
    if {$source eq "NULL"} {
        lappend restitch_starts $inst
    } else {
        if {[dict exists $restitch_next [$source getName]]} {
            error "scan_restitch: [$source getName] feeds two scan inputs"
        }
        dict set restitch_next [$source getName] $inst
    }
}

set restitch_runs {}
set restitch_seen 0
foreach start $restitch_starts {
    set run [list $start]
    set flop $start
    while {[dict exists $restitch_next [$flop getName]]} {
        set flop [dict get $restitch_next [$flop getName]]
        lappend run $flop
        if {[llength $run] > $restitch_flops} {
            error "scan_restitch: a scan loop through [$start getName]"
        }
    }
    incr restitch_seen [llength $run]
    lappend restitch_runs $run
}
if {$restitch_seen != $restitch_flops} {
    error "scan_restitch: runs hold $restitch_seen of $restitch_flops scan flops"
}

# ============================================================================
# Reconnection
# ============================================================================
set restitch_before 0
set restitch_after 0
set restitch_touched {}
foreach run $restitch_runs {
    if {[llength $run] < 3} {
        continue
    }
    incr restitch_before [restitch_cross_links $run]
    set order [restitch_order $run]
    incr restitch_after [restitch_cross_links $order]
    set entry [[[lindex $run 0] findITerm SI] getNet]
    set previous {}
    foreach flop $order {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} {
            dict set restitch_touched [$old getName] 1
        }
        $si disconnect
        if {$previous eq ""} {
            $si connect $entry
        } else {
            set qn [[$previous findITerm QN] getNet]
            if {$qn eq "NULL"} {
                error "scan_restitch: [$previous getName] has no QN net"
            }
            $si connect $qn
        }
        set previous $flop
    }
}

# Buffers that served only the old links now drive nothing. Only the
# drivers of the links' old nets are looked at, and then the drivers of
# the removed buffers' inputs, so no other cell without a load is touched.
set restitch_removed 0
set pending [dict keys $restitch_touched]
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr restitch_removed
    if {$input ne "NULL"} {
        lappend pending [$input getName]
    }
}

puts "scan_restitch: [llength $restitch_runs] runs, $restitch_flops flops, links between leaves $restitch_before before and $restitch_after after, $restitch_removed buffers removed"
