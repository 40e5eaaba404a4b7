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

# Clock gates are taken off the net as well. The tree builder counts a
# gate's clock pin as a macro sink, and the lane trunk below would then
# leave it on a destroyed net. Each gate of an SRAM takes the place of the
# SRAM's branch buffer. The flops behind a register gate go on the clock
# net while the tree is built, so the tree balances them with the others,
# and they move behind gates on the nets that feed their leaves afterwards.
set sram_gates {}
set register_gates {}
set gate_of {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL"} {
        error "clock gate [$inst getName] is not connected"
    }
    set sinks {}
    set sram_sinks 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        lappend sinks $iterm
        if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_32x46"} {
            incr sram_sinks
        }
    }
    if {$sram_sinks > 0 && $sram_sinks != [llength $sinks]} {
        error "clock gate [$inst getName] clocks an SRAM and other cells"
    }
    $clock_pin disconnect
    if {$sram_sinks > 0} {
        dict set sram_gates [$inst getName] $inst
        continue
    }
    dict set register_gates [$inst getName] $inst
    foreach iterm $sinks {
        if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            error "clock gate [$inst getName] clocks [[$iterm getInst] getName], which is no scan flop"
        }
        $iterm disconnect
        $iterm connect $clock_net
        dict set gate_of [[$iterm getInst] getName] [$inst getName]
    }
}
puts "[dict size $sram_gates] SRAM clock gates and [dict size $register_gates] register clock gates held off the tree"

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver ne "NULL" && [dict exists $sram_gates [$driver getName]]} {
            continue
        }
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "[llength $sram_pins] ungated SRAM clock pins held off the tree"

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
proc nearest_leaf {leaves x y} {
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
    return $best
}

# The clock check below is shown to fail with CTS_FAULT=gate_left_off,
# which leaves one gate off the tree.
set left_off ""
if {[info exists ::env(CTS_FAULT)]} {
    if {$::env(CTS_FAULT) ne "gate_left_off"} {
        error "unknown CTS_FAULT $::env(CTS_FAULT)"
    }
    set left_off [lindex [concat [dict keys $register_gates] [dict keys $sram_gates]] 0]
    puts "fault: clock gate $left_off is left off the tree"
}

# A gated SRAM's two gates stand at its clock pins in place of the branch
# buffer, fed from the same net, so the SRAM is clocked as early as before.
# Each is sized to drive its pin's 25 fF as the branch buffer drove two;
# as ICGx1 it clocked the SRAMs 160 ps after their registers.
set branch_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
dict for {name gate} $sram_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set pin ""
    foreach iterm [$gated_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_32x46"} {
            set pin $iterm
        }
    }
    set box [$pin getBBox]
    set best [nearest_leaf $leaves [$box xCenter] [$box yCenter]]
    set feed [[$best findITerm A] getNet]
    $gate swapMaster $sram_gate_master
    $gate setLocation [$box xCenter] [$box yCenter]
    $gate setPlacementStatus PLACED
    if {$name eq $left_off} {
        continue
    }
    [$gate findITerm CLK] connect $feed
    puts "$name clocked from [$feed getName]"
}

set srams {}
foreach iterm $sram_pins {
    dict lappend srams [[$iterm getInst] getName] $iterm
}
dict for {name pins} $srams {
    set box [[lindex $pins 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best [nearest_leaf $leaves $x $y]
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

# ============================================================================
# Gated leaves
# ============================================================================
# The flops that one register gate clocks are grouped by the net that feeds
# their leaf buffers, in clusters of at most 20, and each cluster moves to a
# gate of its own on that net: the netlist's gate first, then copies on the
# same enable. The gate is sized like a leaf buffer and placed at its
# flops, so it takes the place of their leaf buffers, and a leaf buffer
# left without flops is removed with its dummy loads. Gated flops are then
# clocked through the stages that the tree built for them. A gate for each
# leaf and gate made 1,035 copies, and gates joined one or two levels above
# a nearby leaf of a tree built without the gated flops clocked every flop
# 50 to 100 ps later.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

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

set leaf_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set clusters {}
foreach leaf $leaves {
    set feed [[$leaf findITerm A] getNet]
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $gate_of $name]} {
            lassign [[$iterm getInst] getLocation] x y
            dict lappend clusters [list [dict get $gate_of $name] [$feed getName]] [list $iterm $x $y]
        }
    }
}
set gate_used {}
set gate_copies 0
set gated_flops 0
dict for {key loads} $clusters {
    lassign $key gate_name feed_name
    set gate [dict get $register_gates $gate_name]
    set feed [$block findNet $feed_name]
    foreach group [split_groups $loads 20] {
        if {![dict exists $gate_used $gate_name]} {
            dict set gate_used $gate_name 1
            set cell $gate
            set net [[$gate findITerm GCLK] getNet]
            $cell swapMaster $leaf_gate_master
        } else {
            incr gate_copies
            set cell [odb::dbInst_create $block $leaf_gate_master ${gate_name}_copy_$gate_copies]
            set net [odb::dbNet_create $block ${gate_name}_copy_net_$gate_copies]
            $net setSigType CLOCK
            [$cell findITerm ENA] connect [[$gate findITerm ENA] getNet]
            [$cell findITerm SE] connect [[$gate findITerm SE] getNet]
            [$cell findITerm GCLK] connect $net
            [$cell findITerm VDD] connect $vdd
            [$cell findITerm VSS] connect $vss
        }
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            $iterm disconnect
            $iterm connect $net
        }
        set count [llength $group]
        incr gated_flops $count
        $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
        $cell setPlacementStatus PLACED
        if {$gate_name ne $left_off} {
            [$cell findITerm CLK] connect $feed
        }
    }
}
set removed_leaves 0
foreach leaf $leaves {
    set leaf_net [[$leaf findITerm Y] getNet]
    set sinks 0
    set dummies {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm getInst] eq $leaf} { continue }
        if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks == 0} {
        foreach dummy $dummies {
            odb::dbInst_destroy $dummy
        }
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
        incr removed_leaves
    }
}
dict for {gate_name gate} $register_gates {
    if {![dict exists $gate_used $gate_name]} {
        error "clock gate $gate_name found on no leaf"
    }
}
puts "gated leaves: [dict size $register_gates] gates, $gate_copies copies, $gated_flops flops, $removed_leaves leaf buffers removed"

# ============================================================================
# Scan order by leaf
# ============================================================================
# With the gates in, the chains stitched after placement joined flops of
# different leaves in 3,254 of 5,101 links, and most of the tree stage's
# hold buffers sat on scan inputs (R40, record r22). Each run of top flops
# is reordered leaf by leaf; its entry, length and last flop stay.
source scripts/scan_restitch.tcl

# ============================================================================
# Clock check
# ============================================================================
# Every register, latch, gate, SRAM and lane clock pin must lead back through
# buffers, inverters and gates to the clock mux or a clock port.
proc clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DLL|ICG)} $master]} {
            lappend pins [$inst findITerm CLK]
        } elseif {$master eq "fakeregfile_32x46"} {
            lappend pins [$inst findITerm rclk] [$inst findITerm wclk]
        } elseif {$master eq "rxfe_lane"} {
            lappend pins [$inst findITerm clk_core]
        }
    }
    return $pins
}

proc unclocked_pins {} {
    set missing {}
    foreach pin [clock_pins] {
        set net [$pin getNet]
        set reached 0
        for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                set reached [expr {[llength [$net getBTerms]] > 0}]
                break
            }
            if {[string match {u_io.u_clock_mux.*} [$driver getName]]} {
                set reached 1
                break
            }
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set net [[$driver findITerm A] getNet]
            } elseif {[string match ICG* $master]} {
                set net [[$driver findITerm CLK] getNet]
            } else {
                break
            }
        }
        if {!$reached} {
            lappend missing "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
    }
    return $missing
}

proc require_clocks {label} {
    set missing [unclocked_pins]
    if {[llength $missing]} {
        error "$label: [llength $missing] clock pins without a clock, first [lrange $missing 0 4]"
    }
    puts "$label: [llength [clock_pins]] clock pins, every one clocked"
}

require_clocks "clock check after the tree"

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

require_clocks "clock check after repair"
write_db $level_dir/5_cts_tree.odb
write_stage_summary 5_cts_tree [list repair_cells $added]
