# ============================================================================
# legalize.tcl
# Legalization of the ECO with every start cell held in place
# ============================================================================
# The ECO's goal is that no start cell moves (doc/plan.rst, section 13.3):
# only new cells are placed. Each cell whose master differs from the one
# it had when the stage read the database (a resize or a threshold-voltage
# swap by repair_timing) keeps its origin when its new outline fits there,
# clear of every cell that stays, of the core's edge, of hard blockages
# and of macro halos. A resize that does not fit is taken back to the
# master it had, and the cell is set dont_touch so that a further repair
# sizes other cells. The cells that stay are LOCKED around
# detailed_placement and PLACED again after it.

proc eco1_box {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco1_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Obstacles are kept in buckets by row (the bottom of each outline) and by
# 10 um of x, so that a check reads only the cells around it.
proc eco1_bucket_keys {box} {
    global eco1_bucket
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set bx [expr {$x0 / $eco1_bucket}]} {$bx <= ($x1 - 1) / $eco1_bucket} {incr bx} {
        lappend keys "$y0,$bx"
    }
    return $keys
}

proc eco1_add_obstacle {name box} {
    global eco1_rows eco1_wide eco1_row_height
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 > $eco1_row_height} {
        lappend eco1_wide [list $name $box]
        return
    }
    foreach key [eco1_bucket_keys $box] {
        dict lappend eco1_rows $key [list $name $box]
    }
}

proc eco1_fits {name box} {
    global eco1_rows eco1_wide eco1_core
    lassign $box x0 y0 x1 y1
    lassign $eco1_core c0 d0 c1 d1
    if {$x0 < $c0 || $y0 < $d0 || $x1 > $c1 || $y1 > $d1} {
        return "the core's edge"
    }
    foreach item $eco1_wide {
        lassign $item other obox
        if {$other ne $name && [eco1_overlaps $box $obox]} {
            return $other
        }
    }
    # Each obstacle stands in every bucket that its outline spans.
    foreach key [eco1_bucket_keys $box] {
        if {![dict exists $eco1_rows $key]} {
            continue
        }
        foreach item [dict get $eco1_rows $key] {
            lassign $item other obox
            if {$other ne $name && [eco1_overlaps $box $obox]} {
                return $other
            }
        }
    }
    return ""
}

# eco1_legalize block before stage: returns the number of resizes taken back.
proc eco1_legalize {block before stage} {
    global eco1_rows eco1_wide eco1_core eco1_bucket eco1_row_height
    set eco1_bucket [expr {10 * [$block getDbUnitsPerMicron]}]
    set eco1_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set eco1_rows {}
    set eco1_wide {}
    set eco1_core [eco1_box [$block getCoreArea]]
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
            if {$status eq "PLACED"} {
                lappend changed $inst
            }
            continue
        }
        if {$status eq "PLACED" && [dict exists $before $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {$status ni {FIXED FIRM LOCKED COVER}} {
            # New cells are placed by detailed_placement.
            continue
        }
        set box [eco1_box [$inst getBBox]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lassign $box x0 y0 x1 y1
            set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                         [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
        }
        eco1_add_obstacle $name $box
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend eco1_wide [list blockage [eco1_box [$blockage getBBox]]]
        }
    }
    set reverted 0
    foreach inst $changed {
        set name [$inst getName]
        set box [eco1_box [$inst getBBox]]
        set blocker [eco1_fits $name $box]
        if {$blocker ne ""} {
            set size [[$inst getMaster] getName]
            set master [[ord::get_db] findMaster [dict get $before $name]]
            $inst swapMaster $master
            set_dont_touch [get_cells $name]
            incr reverted
            puts "$stage: $name kept at [dict get $before $name]: $size does not fit in place ($blocker)"
            set box [eco1_box [$inst getBBox]]
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        eco1_add_obstacle $name $box
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "$stage: [expr {[llength $changed] - $reverted}] resized cells kept their place, $reverted resizes taken back"
    return $reverted
}
