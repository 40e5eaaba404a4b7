# ============================================================================
# route_cuts.tcl
# Nets cut on a router worker edge inside a pin
# ============================================================================

# DRT-1231 on u_est.ymax[4]/SE (R33) came from no changed cell: the main
# route had left net7053 with an M2 wire cut without extension at
# x = 179.55 um, a gcell line that bounds the router's workers in its first
# iteration, and 5 nm inside the pin. The worker on the left takes the pin
# from that end, holds none of its access points, and stops. Later
# iterations shift the workers by gcells, so every gcell line counts: a net
# cut so inside one of its own pins is routed again too (4 nets in R33).
proc worker_line_nets {block} {
    set grid [$block getGCellGrid]
    set lines_x {}
    set lines_y {}
    foreach x [$grid getGridX] { dict set lines_x $x 1 }
    foreach y [$grid getGridY] { dict set lines_y $y 1 }
    set found {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        # Segment ends without extension that lie on a gcell line
        set ends {}
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            set x0 [[$path cget -point] getX]
            set y0 [[$path cget -point] getY]
            while {[$itr getNextShape $shape]} {
                set x1 [[$shape cget -point] getX]
                set y1 [[$shape cget -point] getY]
                set s [$shape cget -shape]
                if {![$s isVia] && $y0 == $y1} {
                    foreach x [list $x0 $x1] {
                        if {[dict exists $lines_x $x] && ($x == [$s xMin] || $x == [$s xMax])} {
                            lappend ends $x $y1
                        }
                    }
                } elseif {![$s isVia] && $x0 == $x1} {
                    foreach y [list $y0 $y1] {
                        if {[dict exists $lines_y $y] && ($y == [$s yMin] || $y == [$s yMax])} {
                            lappend ends $x1 $y
                        }
                    }
                }
                set x0 $x1
                set y0 $y1
            }
        }
        if {$ends eq ""} { continue }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach {x y} $ends {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    dict set found [$net getName] [format "%s/%s at (%.3f %.3f)" \
                        [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                }
            }
        }
    }
    return $found
}

# ============================================================================
# Signal pins under an M5 supply strap pair
# ============================================================================
# R46's detailed route left a short (net5374 to VDD) and a spacing fault
# (net5366 to VSS) on M3 that the router's own iterations and three reroutes
# of the two nets did not move. Each M5 VSS/VDD strap pair stands on via
# stacks at every rail, whose M3 pads leave a gap of 0.10 um between them.
# Two OR5x1 inputs lay there: _44954_/B under the VSS stack and _44950_/C in
# the gap, in rows packed on both sides, and both nets went up to M3 in the
# gap. The cells that have a pin of such a net near such a fault move to
# the nearest free sites whose signal pins lie clear of every strap pair,
# and their nets are routed again.

# Faults in a router report between a signal net and a supply net:
# a list of {signal_net x1 y1 x2 y2} in database units. A report that
# names no supply net gives an empty list; an unparsed fault stops.
proc supply_clash_faults {block report} {
    set faults {}
    if {![file exists $report]} {
        return $faults
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set entries [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {[llength $entries] / 6 != [regexp -all {violation type:} $text]} {
        error "supply_clash_faults: unparsed fault in $report"
    }
    foreach {all srcs x1 y1 x2 y2} $entries {
        set supply 0
        set signals {}
        foreach src [regexp -all -inline {net:[^\s,]+} $srcs] {
            set name [string map {\\ ""} [string range $src 4 end]]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            if {[$net getSigType] in {POWER GROUND}} {
                set supply 1
            } elseif {![$net isSpecial]} {
                lappend signals $name
            }
        }
        if {!$supply} { continue }
        foreach name $signals {
            lappend faults [list $name [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
        }
    }
    return $faults
}

# x ranges of the M5 supply straps, those less than 0.5 um apart merged
# into one band, widened by 0.05 um each side
proc strap_bands {block} {
    set ranges {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} { continue }
                if {[[$box getTechLayer] getName] ne "M5"} { continue }
                lappend ranges [list [$box xMin] [$box xMax]]
            }
        }
    }
    set gap   [ord::microns_to_dbu 0.5]
    set widen [ord::microns_to_dbu 0.05]
    set bands {}
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range x1 x2
        if {[llength $bands] > 0 && $x1 - [lindex $bands end 1] < $gap} {
            lset bands end 1 [expr {max([lindex $bands end 1], $x2)}]
        } else {
            lappend bands [list $x1 $x2]
        }
    }
    set widened {}
    foreach band $bands {
        lappend widened [list [expr {[lindex $band 0] - $widen}] [expr {[lindex $band 1] + $widen}]]
    }
    return $widened
}

# Signal pins' x ranges relative to the instance's left edge
proc signal_pin_offsets {inst} {
    set left [[$inst getBBox] xMin]
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set box [$iterm getBBox]
        lappend offsets [list [expr {[$box xMin] - $left}] [expr {[$box xMax] - $left}]]
    }
    return $offsets
}

proc pins_clear_of_bands {x offsets bands} {
    foreach offset $offsets {
        set p1 [expr {$x + [lindex $offset 0]}]
        set p2 [expr {$x + [lindex $offset 1]}]
        foreach band $bands {
            if {$p2 >= [lindex $band 0] && $p1 <= [lindex $band 1]} {
                return 0
            }
        }
    }
    return 1
}

# Moves the cells that have a signal pin in a strap band within 0.3 um of
# such a fault, of whichever net, to the nearest free sites (within 10 um
# and four rows) where no signal pin lies in a strap band. Returns the names
# of their nets.
proc move_off_strap_bands {block report stage} {
    set faults [supply_clash_faults $block $report]
    if {[llength $faults] == 0} {
        return {}
    }
    set bands [strap_bands $block]
    set near [ord::microns_to_dbu 0.3]
    set movers {}
    foreach fault $faults {
        lassign $fault name x1 y1 x2 y2
        foreach inst [$block getInsts] {
            set ib [$inst getBBox]
            if {[$ib xMax] < $x1 - 2 * $near || [$ib xMin] > $x2 + 2 * $near ||
                [$ib yMax] < $y1 - 2 * $near || [$ib yMin] > $y2 + 2 * $near} {
                continue
            }
            if {[$inst isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} { continue }
                set box [$iterm getBBox]
                if {[$box xMax] < $x1 - $near || [$box xMin] > $x2 + $near ||
                    [$box yMax] < $y1 - $near || [$box yMin] > $y2 + $near} {
                    continue
                }
                if {![pins_clear_of_bands 0 [list [list [$box xMin] [$box xMax]]] $bands]} {
                    dict set movers [$inst getName] $inst
                }
            }
        }
    }
    set reach_x [ord::microns_to_dbu 10]
    set reach_y [ord::microns_to_dbu 1.2]
    set nets {}
    dict for {name inst} $movers {
        set box [$inst getBBox]
        set cx [$box xMin]
        set cy [$box yMin]
        set width [expr {[$box xMax] - [$box xMin]}]
        set offsets [signal_pin_offsets $inst]
        # Cells and hard blockages near the cell, the cell itself left out
        set obstacles {}
        foreach other [$block getInsts] {
            if {$other eq $inst} { continue }
            set ob [$other getBBox]
            if {[$ob xMax] < $cx - $reach_x - $width || [$ob xMin] > $cx + $reach_x + 2 * $width ||
                [$ob yMax] < $cy - 2 * $reach_y || [$ob yMin] > $cy + 2 * $reach_y} {
                continue
            }
            lappend obstacles [list [$ob xMin] [$ob yMin] [$ob xMax] [$ob yMax]]
        }
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} { continue }
            set ob [$blockage getBBox]
            lappend obstacles [list [$ob xMin] [$ob yMin] [$ob xMax] [$ob yMax]]
        }
        set best {}
        foreach row [$block getRows] {
            set rb [$row getBBox]
            if {abs([$rb yMin] - $cy) > $reach_y} { continue }
            set site_width [[$row getSite] getWidth]
            set step [$row getSpacing]
            if {$step <= 0} { set step $site_width }
            set first [expr {max([$rb xMin], $cx - $reach_x)}]
            set first [expr {[$rb xMin] + (($first - [$rb xMin] + $step - 1) / $step) * $step}]
            set last [expr {min([$rb xMax] - $width, $cx + $reach_x)}]
            for {set x $first} {$x <= $last} {incr x $step} {
                set cost [expr {abs($x - $cx) + abs([$rb yMin] - $cy)}]
                if {$best ne "" && $cost >= [lindex $best 0]} { continue }
                if {![pins_clear_of_bands $x $offsets $bands]} { continue }
                set free 1
                foreach ob $obstacles {
                    lassign $ob ox1 oy1 ox2 oy2
                    if {$x < $ox2 && $x + $width > $ox1 && [$rb yMin] < $oy2 && [$rb yMax] > $oy1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $cost $x [$rb yMin] [$row getOrient]]
                }
            }
        }
        if {$best eq ""} {
            error "$stage: no free site clear of the strap bands near $name"
        }
        lassign $best cost x y row_orient
        set mirrored [expr {[$inst getOrient] in {MY R180}}]
        set orient [dict get [expr {$mirrored ? {R0 MY MX R180} : {R0 R0 MX MX}}] $row_orient]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        set nb [$inst getBBox]
        if {[$nb xMin] != $x || [$nb yMin] != $y} {
            error "$stage: $name placed at ([$nb xMin] [$nb yMin]), not ($x $y)"
        }
        if {![pins_clear_of_bands [$nb xMin] [signal_pin_offsets $inst] $bands]} {
            error "$stage: $name still has a signal pin in a strap band"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
        puts [format "%s: %s moved off a strap pair from (%.3f %.3f) to (%.3f %.3f) %s" $stage $name \
            [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
    }
    return [dict keys $nets]
}
