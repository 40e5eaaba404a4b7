# ============================================================================
# cts.tcl
# Top clock trunk, SRAM branch and post-tree repair
# ============================================================================

source flow/common.tcl

read_level_libs
read_db $level_dir/4_place.odb
read_sdc_strict constraints/rxfe_top_func.sdc
free_scan_enable

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ============================================================================
# Tree
# ============================================================================
# The tree builder stops on dont_touch sinks, so those are released while
# it runs. The SRAM clock pins are taken off the net first: on the macro
# tree they would be clocked with the lanes, far ahead of the registers.
# The lanes' clock pins carry their internal latency in the timing view,
# and the tree builder balances the lane pins against it.
set kept {}
set root_cells {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    if {[string match {*_mux.u_*} [$inst getName]]} {
        lappend root_cells $inst
    } else {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}

# The clock mux stays at the keep-out. Left PLACED, it was moved to the
# middle of the spine, and its first gate then drove 180 um of wire.
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
}

# The east and west port buffers are resized by repair from here on, and a
# larger one must be able to move aside, so only the ADC buffers, which
# are kept as built, stay FIRM.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match port_buffer_* $name] && ![regexp {^port_buffer_(adc|clk_adc|rst_adc)} $name]} {
        $inst setPlacementStatus PLACED
    }
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "[llength $sram_pins] SRAM clock pins held off the tree"

# Repeaters every 60 um and clusters of at most 20 sinks within 30 um
# clock the latest register 26 ps earlier than the stock spacing and
# clusters of 30 within 50 um, with 13 ps less skew.
set tree_buffer BUFx12f_ASAP7_75t_L

# Each ADC clock passes only its port buffer, matched with the data
# buffers, on the way to its lane pin, and gets no tree.
set adc_clock_nets {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend adc_clock_nets clk_adc$lane
}
set_cts_config -skip_nets $adc_clock_nets

clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -apply_ndr none -distance_between_buffers 60 \
    -sink_clustering_size 20 -sink_clustering_max_diameter 30

# The clock mux is a NAND2x2 at the keep-out, and the tree's root buffers
# land at the middle of their sinks, so the mux alone drove the trunk (150
# ps at SS). A strong buffer beside the mux drives it instead. It goes in
# after the tree, since the tree builder skips a net that has one.
set mux [$block findInst u_io.u_clock_mux.u_mux]
if {$mux eq "NULL"} {
    error "no clock mux u_io.u_clock_mux.u_mux"
}
set mux_box [$mux getBBox]
$mux setDoNotTouch 0
insert_buffer -buffer_cell $tree_buffer -net [[[$mux findITerm Y] getNet] getName] \
    -location [list [ord::dbu_to_microns [$mux_box xMax]] [ord::dbu_to_microns [$mux_box yMin]]] \
    -buffer_name clk_core_root_buffer -net_name clk_core_trunk

$mux setDoNotTouch 1

# Timing repair removed the root buffer as an unneeded buffer, so it is
# held like the mux.
set root_buffer ""
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne [$mux getName]} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq "" || ![string match BUF* [[$root_buffer getMaster] getName]]} {
    error "the clock mux drives no root buffer"
}
global_connect
$root_buffer setDoNotTouch 1

# ============================================================================
# Lane trunk
# ============================================================================
# The tree builder drove the eight lane clock pins from two buffers near the
# middle of the spine over up to 130 um of wire each, and the lanes were
# clocked 290 ps after the registers that it had balanced against them. The
# lanes get an H-tree of their own: along the middle of the spine from the
# root buffer to the spine's centre, then to the middle of each half, then
# to each lane column, whose buffer drives the south and north lane pins.
# Every lane pin sits behind the same buffers and wire length, with a
# repeater at most every 60 um, as the tree builder assumed when it delayed
# the registers to match the lanes.
set trunk_master [[ord::get_db] findMaster $tree_buffer]
set root_net [[$root_buffer findITerm Y] getNet]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxfe_lane"} {
        lappend lane_pins [$inst findITerm clk_core]
    }
}
if {[llength $lane_pins] != 8} {
    error "expected 8 lane clock pins, found [llength $lane_pins]"
}

set old_cells {}
set old_nets {}
foreach pin $lane_pins {
    set net [$pin getNet]
    while {$net ne "NULL" && [$net getId] != [$root_net getId]} {
        dict set old_nets [$net getName] $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "lane clock pin [[$pin getInst] getName] meets no buffer chain to the root"
        }
        dict set old_cells [$driver getName] $driver
        set net [[$driver findITerm A] getNet]
    }
    $pin disconnect
}
dict for {name net} $old_nets {
    foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
            dict set old_cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
dict for {name inst} $old_cells {
    odb::dbInst_destroy $inst
}
dict for {name net} $old_nets {
    odb::dbNet_destroy $net
}
puts "[dict size $old_cells] cells of the tree builder's lane branch removed"

set trunk_count 0
proc trunk_buffer {x y input} {
    global block trunk_master trunk_count vdd vss
    set inst [odb::dbInst_create $block $trunk_master clk_lane_trunk_$trunk_count]
    set net [odb::dbNet_create $block clk_lane_net_$trunk_count]
    incr trunk_count
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    $inst setLocation [expr {round($x - [$trunk_master getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $net
}

# Repeaters at equal steps of at most 60 um from x1 to x2, the last at x2.
proc trunk_chain {x1 x2 y input} {
    set steps [expr {max(1, int(ceil(abs($x2 - $x1) / [ord::microns_to_dbu 60.0])))}]
    set net $input
    for {set i 1} {$i <= $steps} {incr i} {
        set net [trunk_buffer [expr {$x1 + ($x2 - $x1) * $i / double($steps)}] $y $net]
    }
    return $net
}

set columns {}
set pin_y {}
foreach pin $lane_pins {
    set box [$pin getBBox]
    dict lappend columns [$box xCenter] $pin
    lappend pin_y [$box yCenter]
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "expected 4 lane columns, found [llength $column_x]"
}
set middle_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]
set west_x   [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x   [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]
lassign [$root_buffer getLocation] root_x

set centre_net [trunk_chain $root_x $centre_x $middle_y $root_net]
foreach {half_x first second} [list $west_x 0 1 $east_x 2 3] {
    set half_net [trunk_chain $centre_x $half_x $middle_y $centre_net]
    foreach index [list $first $second] {
        set x [lindex $column_x $index]
        set column_net [trunk_chain $half_x $x $middle_y $half_net]
        foreach pin [dict get $columns $x] {
            $pin connect $column_net
        }
    }
}
puts "lane trunk: $trunk_count buffers from the root to [llength $lane_pins] lane clock pins"

# ============================================================================
# SRAM branch
# ============================================================================
# Each SRAM gets a buffer of its own, fed from the net one level above the
# leaf buffer that clocks the registers nearest to it, and placed at its
# clock pins. The SRAM is then clocked about one leaf buffer ahead of those
# registers, and its pins add no load to the register tree.
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[string match BUF* [[$driver getMaster] getName]]} {
                    dict set leaves [$driver getName] $driver
                }
            }
        }
    }
    return [dict values $leaves]
}

set leaves [leaf_buffers]
if {![llength $leaves]} {
    error "no leaf clock buffers found for the SRAM branch"
}
set branch_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set srams {}
foreach iterm $sram_pins {
    dict lappend srams [[$iterm getInst] getName] $iterm
}
dict for {name pins} $srams {
    set box [[lindex $pins 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer_name [string map {. _} $name]_clock_buffer
    set buffer [odb::dbInst_create $block $branch_master $buffer_name]
    set branch [odb::dbNet_create $block [string map {. _} $name]_clock]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach pin $pins {
        $pin connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$name clocked by $buffer_name from [$feed getName]"
}

foreach inst $kept {
    $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose

# ============================================================================
# Repair after the tree
# ============================================================================
set ::clock_tree_built 1
read_sdc_strict constraints/rxfe_top_func.sdc
free_scan_enable
estimate_parasitics -placement

report_clock_skew
report_stage_timing 5_cts.before

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
require_supplies

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_stage_timing 5_cts
report_clock_skew
report_design_area

write_db $level_dir/5_cts_tree.odb
write_stage_summary 5_cts_tree [list repair_cells $added]
