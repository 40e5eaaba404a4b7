# ============================================================================
# ports.tcl
# Port buffers of the top and their placement
# ============================================================================

set port_buffer_master BUFx4f_ASAP7_75t_R

proc port_token {name} {
    return [string map {[ _ ] {} \\ {}} $name]
}

# The port keeps its net, which then reaches only the buffer. Every other
# pin of that net moves to a new net on the buffer's far side.
proc buffer_port {port} {
    global port_buffer_master
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $port_buffer_master]
    set bterm  [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 40 "No connected port $port to buffer."
    }
    set net   [$bterm getNet]
    set token [port_token $port]
    set inner [odb::dbNet_create $block port_net_$token]
    $inner setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$token]

    # The buffers are dont_touch, which global_connect skips.
    foreach {supply type} {VDD POWER VSS GROUND} {
        set supply_net [$block findNet $supply]
        if {$supply_net eq "NULL"} {
            set supply_net [odb::dbNet_create $block $supply]
            $supply_net setSpecial
            $supply_net setSigType $type
        }
        [$buffer findITerm $supply] connect $supply_net
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    return $buffer
}

# ============================================================================
# Legal sites
# ============================================================================
# Fixed cells are kept as x intervals by row, so that each buffer takes
# the free site nearest its pin. Cells that are only PLACED make way for
# it at the next legalization.
proc row_intervals {row} {
    global row_taken
    set key [$row getName]
    if {![info exists row_taken($key)]} {
        set box [$row getBBox]
        set taken {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] in {NONE UNPLACED PLACED}} { continue }
            set inst_box [$inst getBBox]
            if {[$inst_box yMin] >= [$box yMax] || [$inst_box yMax] <= [$box yMin]} { continue }
            if {[$inst_box xMin] >= [$box xMax] || [$inst_box xMax] <= [$box xMin]} { continue }
            lappend taken [list [$inst_box xMin] [$inst_box xMax]]
        }
        set row_taken($key) $taken
    }
    return $row_taken($key)
}

proc site_free {row x1 x2} {
    set box [$row getBBox]
    if {$x1 < [$box xMin] || $x2 > [$box xMax]} { return 0 }
    foreach interval [row_intervals $row] {
        lassign $interval a b
        if {$x1 < $b && $x2 > $a} { return 0 }
    }
    return 1
}

# Tries each row in turn, and in each the sites outwards from x (um).
proc place_port_buffer {inst rows x {reach 40.0}} {
    global row_taken
    set width [[$inst getMaster] getWidth]
    foreach row $rows {
        set box   [$row getBBox]
        set site  [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(([ord::microns_to_dbu $x] - $width / 2.0 - [$box xMin]) / double($site)) * $site}]
        set steps [expr {int([ord::microns_to_dbu $reach] / $site)}]
        for {set step 0} {$step <= $steps} {incr step} {
            foreach candidate [lsort -unique [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]]] {
                if {[site_free $row $candidate [expr {$candidate + $width}]]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $candidate [$box yMin]
                    $inst setPlacementStatus FIRM
                    lappend row_taken([$row getName]) [list $candidate [expr {$candidate + $width}]]
                    return $row
                }
            }
        }
    }
    utl::error FLW 41 "No free site for [$inst getName] near x = $x um."
}

# Rows at the pin's height first, then those above and below, that reach
# x_limit from the given side
proc rows_near {y side x_limit} {
    global rows_by_y
    if {![info exists rows_by_y]} {
        set rows_by_y {}
        foreach row [[ord::get_db_block] getRows] {
            dict lappend rows_by_y [[$row getBBox] yMin] $row
        }
    }
    set row_dbu [ord::microns_to_dbu 0.270]
    set base [expr {int([ord::microns_to_dbu $y] / $row_dbu) * $row_dbu}]
    set found {}
    foreach offset {0 1 -1 2 -2 3 -3} {
        set key [expr {$base + $offset * $row_dbu}]
        if {![dict exists $rows_by_y $key]} { continue }
        foreach row [dict get $rows_by_y $key] {
            set box [$row getBBox]
            if {$side eq "east" && [$box xMax] >= [ord::microns_to_dbu $x_limit]} { lappend found $row }
            if {$side eq "west" && [$box xMin] <= [ord::microns_to_dbu $x_limit]} { lappend found $row }
        }
    }
    return $found
}
