# ============================================================================
# macros.tcl
# Lane rows and SRAM pairs in the spine
# ============================================================================

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lanes 0 to 3 form the south row in R0 and lanes 4 to 7 the north row in
# MX, west to east, so every lane has its ADC edge on the die edge.
array set lane_x {}
array set lane_y {}
set lane_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxfe_lane"} { continue }
    if {![regexp {u_lane([0-7])$} [$inst getName] -> lane]} {
        utl::error FLW 10 "Lane instance [$inst getName] has no lane number."
    }
    set column [expr {$lane % 4}]
    set x [snap_down [expr {$inset + $column * ($lane_width + $channel)}] 0.048]
    if {$lane < 4} {
        set y $inset_ns
        set orient R0
    } else {
        set y [snap_down [expr {$height - $inset_ns - $lane_height}] 0.048]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set lane_x($lane) [um [$box xMin]]
    set lane_y($lane) [um [$box yMin]]
    incr lane_count
}
if {$lane_count != 8} {
    utl::error FLW 11 "Expected 8 lanes, found $lane_count."
}

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------
# Each pair sits beside its lane's inner edge in the strip where the lane
# has no pins (its west 40 um), or just east of the keep-out for lanes 0
# and 4. u_ram_a is mirrored (MY) and u_ram_b is not, so both pin edges face
# the accumulator logic placed between them.
set acc_width 23.760

set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} { continue }
    if {![regexp {u_acc([0-7]).*u_ram_([ab])} [$inst getName] -> lane bank]} {
        utl::error FLW 12 "SRAM instance [$inst getName] has no lane and bank."
    }
    set pair_x [expr {max($lane_x($lane), $keepout_x2) + $sram_gap}]
    if {$bank eq "a"} {
        set x $pair_x
        set orient MY
    } else {
        set x [expr {$pair_x + $sram_width + $acc_width}]
        set orient R0
    }
    if {$lane < 4} {
        set y [expr {$lane_y($lane) + $lane_height + $sram_gap}]
    } else {
        set y [expr {$lane_y($lane) - $sram_gap - $sram_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr sram_count
}
if {$sram_count != 16} {
    utl::error FLW 13 "Expected 16 SRAMs, found $sram_count."
}
