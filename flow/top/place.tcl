# ============================================================================
# place.tcl
# Top-level timing-driven placement and repair at SS
# ============================================================================

source flow/common.tcl
source flow/top/views.tcl
source flow/top/ports.tcl

read_top_libs
if {$::env(PLACE_PART) eq "stitch"} {
    read_db $level_dir/3_pdn.odb
} else {
    read_db $level_dir/4_place_stitched.odb
}
read_sdc_strict constraints/rxfe_top_func.sdc
require_constrained 4_place.func

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ============================================================================
# Kept instances
# ============================================================================
# The clock mux cells and any synchronizer first stage stay as built. This
# comes after the grid, because global_connect skips dont_touch cells.
set kept 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {*_mux.u_*} $name] || [string match {*.stage1\[*} $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "dont_touch set on $kept instances"

# The first session places and stitches, the second repairs. The timer's
# copy of the netlist does not survive the rewiring around the lane pins
# (repair_design then crashes in dbNetwork::net), so the stitched database
# is written and read again in a fresh session.
if {$::env(PLACE_PART) eq "stitch"} {
    # Band blockages
    # With the soft blockages over the spine bands the global placer's
    # overflow stalled near 0.2 and the placer then diverged: reverted on
    # release 1.1's netlist, GPL-0305 with the SRAM clock gates in. Without
    # them it reached 0.1 by iteration 440. So the placer runs without
    # them, and they come back as hard blockages, which the legalizer
    # honours, before any cell is legalized.
    set die_box [$block getDieArea]
    set bands {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box getDX] < [$die_box dx]} {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $bands] != 8} {
        error "expected 8 band blockages, found [llength $bands]"
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $bands} {
            odb::dbBlockage_destroy $blockage
        }
    }

    # Global placement
    # Every port and its buffer stay where the floorplan put them.
    set density 0.55
    global_placement -skip_io -density $density

    # Tie cells go in only now. Before placement they land on their loads,
    # and for the SRAM masks and lane pins that is inside a macro.
    repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
    repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

    utl::teeStringBegin
    global_placement -timing_driven -routability_driven -density $density
    set placer_log [utl::teeStringEnd]
    set overflow [lindex [regexp -all -inline {\n\s*\d+\s+\|\s+([0-9.]+)\s+\|} $placer_log] end]

    foreach band $bands {
        odb::dbBlockage_create $block {*}$band
    }
    set handle [open $level_dir/4_place_stitched.bands w]
    puts $handle [join $bands "\n"]
    close $handle

    # Equalizer output registers
    # An equalizer output has 461.9 ps from the clock edge to the port, less
    # the register's clock-to-output and the port buffer, so its register
    # and inverter are held in a region at the east edge of the spine band.
    # Each is found behind its port buffer through inverters and buffers,
    # and moved beside that buffer before the chains are stitched. The
    # global placer diverged with the region in place (GPL-0307), so only
    # the legalizer sees it.
    set die    [$block getDieArea]
    set core   [$block getCoreArea]
    set spine_y1 [$die yMin]
    set spine_y2 [$die yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rxfe_lane"} { continue }
        set box [$inst getBBox]
        if {[$box yMin] < [$die yMax] / 2} {
            set spine_y1 [expr {max($spine_y1, [$box yMax])}]
        } else {
            set spine_y2 [expr {min($spine_y2, [$box yMin])}]
        }
    }
    set halo         [ord::microns_to_dbu 2.0]
    set region_width [ord::microns_to_dbu 10.0]
    set region [odb::dbRegion_create $block eq_outputs]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMax] - $region_width}] [expr {$spine_y1 + $halo}] \
        [$core xMax] [expr {$spine_y2 - $halo}]
    set group [odb::dbGroup_create $region eq_outputs]

    set held 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^eq[0-7]_} [$bterm getName]]} { continue }
        set port_buffer [$block findInst port_buffer_[port_token [$bterm getName]]]
        lassign [$port_buffer getLocation] buffer_x buffer_y
        set net [[$port_buffer findITerm A] getNet]
        set x [expr {$buffer_x - [ord::microns_to_dbu 2.0]}]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} {
                utl::error FLW 42 "Port [$bterm getName] has no driving register."
            }
            $group addInst $driver
            set x [expr {$x - [[$driver getMaster] getWidth]}]
            $driver setLocation $x $buffer_y
            incr held
            if {[[$driver getMaster] isSequential]} { break }
            if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
                utl::error FLW 43 "Port [$bterm getName] is driven through [[$driver getMaster] getName]."
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    puts "Equalizer output cells held at the east edge: $held"

    # The clock root cells stayed FIRM by the keep-out through global placement.
    # From here on they are legalized and repaired like any other cell. The
    # port buffers stay at their pins.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] &&
            ![string match port_buffer_* [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }

    # Scan chains
    set scan_level  top
    set scan_report $level_dir/4_scan_chains.rpt
    source scripts/scan_stitch.tcl

    # Scan port buffers
    # The chains are stitched to the ports' nets, so the scan ports get
    # their buffers only now, at the keep-out's east side like the other
    # west ports.
    set edge [ord::dbu_to_microns [lindex [[$block findInst port_buffer_clk_core] getLocation] 0]]
    set scan_buffers 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_(in|out)} [$bterm getName]]} { continue }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set buffer [buffer_port [$bterm getName]]
        place_port_buffer $buffer [rows_near $pin_y west [expr {$edge + 1.0}]] $edge
        incr scan_buffers
    }
    puts "Scan port buffers placed: $scan_buffers"

    write_db $level_dir/4_place_stitched.odb
    set handle [open $level_dir/4_place_stitched.overflow w]
    puts $handle $overflow
    close $handle
    exit
}

# The insets' blockages kept the global placer out of the ADC buffer rows.
# Under a hard blockage the legalizer counts those rows' cells as off their
# rows, so from here on the inset blockages are soft. The keep-out stays
# hard.
set die_box [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] - [$box xMin] == [$die_box dx] &&
        ([$box yMin] == [$die_box yMin] || [$box yMax] == [$die_box yMax])} {
        $blockage setSoft
    }
}

set handle [open $level_dir/4_place_stitched.overflow]
set overflow [string trim [read $handle]]
close $handle

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement

# scan_en and test_mode are constants in both modes, so repair_design would
# leave their nets alone, and scan_en feeds every SE pin. Their case
# analysis is lifted while nets are buffered and then set back. No buffer
# may go in front of the dont_touch clock mux, so the other test_mode loads
# first move behind a buffer of their own.
proc repair_drv {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

set test_loads {}
foreach pin [get_pins -of_objects [get_nets port_net_test_mode] -filter "direction==input"] {
    if {![string match {*_mux.u_*} [get_full_name $pin]]} {
        lappend test_loads $pin
    }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $test_loads \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

repair_drv
repair_timing -setup -repair_tns 100

# Timing repair downsizes some drivers past the slew limit again.
repair_drv

# ============================================================================
# Legalization
# ============================================================================
detailed_placement
optimize_mirroring

# The check counts fixed taps and port buffers under a hard blockage as off
# their rows, so the bands are soft again once every cell is legal.
set handle [open $level_dir/4_place_stitched.bands]
set bands [split [string trim [read $handle]] "\n"]
close $handle
set softened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $bands} {
        $blockage setSoft
        incr softened
    }
}
if {$softened != [llength $bands]} {
    error "expected [llength $bands] band blockages, found $softened"
}
check_placement -verbose

global_connect
require_supplies

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $level_dir/4_place.setup.rpt
report_checks -path_delay max -group_path_count 40 -format end \
    >> $level_dir/4_place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $level_dir/4_place.drv.rpt
report_tns
report_wns
report_design_area

# Utilization over the rows, the area that cells can take, besides the
# sign-off figure that counts taps and macros over the whole core.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set all_area [expr {$all_area + [ord::dbu_to_microns [$master getWidth]] *
                                    [ord::dbu_to_microns [$master getHeight]]}]
}
lassign [cell_area_um2] cell_count cell_area

write_db $level_dir/4_place.odb
write_stage_summary 4_place [list \
    overflow         $overflow \
    row_area_um2     [format "%.1f" $row_area] \
    row_util_pct     [format "%.1f" [expr {100.0 * $cell_area / $row_area}]] \
    signoff_util_pct [format "%.1f" [expr {100.0 * $all_area / [core_area_um2]}]]]
