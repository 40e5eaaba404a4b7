# ============================================================================
# apply.tcl
# Functional ECO cones copied into the routed top
# ============================================================================

source flow/common.tcl
source flow/eco1/chains.tcl
source flow/route_cuts.tcl
source flow/eco1/legalize.tcl
package require json

read_level_libs SS
read_db $::env(IN_DB)
read_level_sdc
set_level_layers
set_flow_rc

set block [ord::get_db_block]
set db    [ord::get_db]
set stage [expr {$::env(ECO1_DETAILED_ROUTE) ? "5_3_eco1" : "5_3_eco1_plan"}]

set handle [open $::env(ECO_JSON)]
set patch [json::json2dict [read $handle]]
close $handle

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "$::stage: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [db_name $pin]]
    }
    if {$iterm eq "NULL"} {
        error "$::stage: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "$::stage: no master $name"
    }
    return $master
}

# Checked again here, since eco_cones.py chose the reused nets from a
# listing of this database.
proc driven_through_buffers {net name pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $name && [[$driver getMTerm] getName] eq $pin} {
            return 1
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Connections, masters and locations before the edit: a net is routed
# again when any of them changes on it.
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

# Fill goes first, so that it counts neither as removed nor as kept
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_state $net]
    }
}

# ============================================================================
# Scan chains before the edit
# ============================================================================
# The traced chains must match the released report, so that the chain
# report written below starts from the chains that are really there.
set released [read_chain_report $::env(CHAIN_REPORT)]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [trace_chain $block $chain] first flops latches
    lassign [dict get $released $chain] count report_latches report_first report_last
    if {[llength $flops] != $count || $first ne $report_first
        || [[lindex $flops end] getName] ne $report_last} {
        error "$stage: chain $chain traces as [llength $flops] flops from $first to\
            [[lindex $flops end] getName], the report has $count from $report_first to $report_last"
    }
    dict set chains $chain $flops
}
puts "$stage: 16 scan chains traced as reported"

global_route -start_incremental

# ============================================================================
# Boundary nets
# ============================================================================
set nets {}
set constants {}
dict for {name ref} [dict get $patch nets] {
    switch [dict get $ref kind] {
        new {
            if {[$block findNet $name] ne "NULL"} {
                error "$stage: net $name exists already"
            }
            dict set nets $name [odb::dbNet_create $block $name]
        }
        register {
            set iterm [find_iterm [find_inst [dict get $ref instance]] [dict get $ref pin]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${name}_q]
                $iterm connect $net
            }
            dict set nets $name $net
        }
        port {
            set bterm [$block findBTerm [dict get $ref port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "$stage: no net at port [dict get $ref port]"
            }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                if {[string match port_buffer_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            dict set nets $name $net
        }
        macro {
            set iterm [find_iterm [find_inst [dict get $ref instance]] [dict get $ref pin]]
            if {[$iterm getNet] eq "NULL"} {
                error "$stage: [dict get $ref instance]/[dict get $ref pin] has no net"
            }
            dict set nets $name [$iterm getNet]
        }
        reused {
            set net [$block findNet [db_name [dict get $ref net]]]
            if {$net eq "NULL" || ![driven_through_buffers $net [dict get $ref instance] [dict get $ref pin]]} {
                error "$stage: released net [dict get $ref net] is no longer driven by\
                    [dict get $ref instance]/[dict get $ref pin] through buffers"
            }
            dict set nets $name $net
        }
        constant {
            dict set constants $name [dict get $ref value]
        }
        default {
            error "$stage: net $name of unknown kind [dict get $ref kind]"
        }
    }
}

# A constant gets a tie cell of its own at each pin, as repair_tie_fanout
# leaves them.
set new_insts {}
set tie_count 0
proc connect_pin {iterm name} {
    global block nets constants new_insts tie_count
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {[dict exists $constants $name]} {
        set master [find_master [expr {[dict get $constants $name] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
        set tie [odb::dbInst_create $block $master eco1_tie_$tie_count]
        set net [odb::dbNet_create $block eco1_tie_net_$tie_count]
        [$tie findITerm [expr {[dict get $constants $name] ? "H" : "L"}]] connect $net
        lappend new_insts $tie
        incr tie_count
    } elseif {[dict exists $nets $name]} {
        set net [dict get $nets $name]
    } else {
        error "$::stage: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] names unknown net $name"
    }
    $iterm connect $net
}

# ============================================================================
# Cone cells and added registers
# ============================================================================
foreach cell [dict get $patch cells] {
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [dict get $cell name]]
    if {$inst eq "NULL"} {
        error "$stage: cannot create [dict get $cell name]"
    }
    dict for {pin name} [dict get $cell pins] {
        connect_pin [find_iterm $inst $pin] $name
    }
    lappend new_insts $inst
}

set scan_master [find_master SDFHx1_ASAP7_75t_L]
set new_flops {}
foreach register [dict get $patch registers] {
    set inst [odb::dbInst_create $block $scan_master [db_name [dict get $register name]]]
    if {$inst eq "NULL"} {
        error "$stage: cannot create register [dict get $register name]"
    }
    dict for {pin name} [dict get $register pins] {
        connect_pin [find_iterm $inst $pin] $name
    }
    lappend new_insts $inst
    lappend new_flops $inst
}

# ============================================================================
# Changed pins
# ============================================================================
set swept_from {}
foreach item [dict get $patch reconnect] {
    switch [dict get $item kind] {
        register - macro {
            set iterm [find_iterm [find_inst [dict get $item instance]] [dict get $item pin]]
        }
        port {
            set bterm [$block findBTerm [dict get $item port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "$stage: no net at port [dict get $item port]"
            }
            set driver [net_driver [$bterm getNet]]
            if {$driver eq "NULL" || ![string match port_buffer_* [[$driver getInst] getName]]} {
                error "$stage: port [dict get $item port] has no port buffer"
            }
            set iterm [[$driver getInst] findITerm A]
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set driver [net_driver $old]
        if {$driver ne "NULL"} {
            lappend swept_from [$driver getInst]
        }
    }
    connect_pin $iterm [dict get $item net]
}
foreach register [dict get $patch removed] {
    puts "$stage: removed register [dict get $register register] stays in place, in its scan chain"
}

# ============================================================================
# Dead cells
# ============================================================================
# Swept from the old drivers of the changed pins and from the new cells,
# so that cells which were unloaded before the ECO stay as they are.
proc sweepable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [physical_only $master] || [$inst isDoNotTouch]
        || [regexp {^(SDF|DFF|DLL|DHL|ICG|CKINV)} $name]
        || [regexp {^(port_buffer_|clkbuf_|clkload|clk_)} [$inst getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed_cells {}
set swept {}
set pending [concat $swept_from $new_insts]
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        if {[lsearch -exact $removed_cells $inst] >= 0 || ![sweepable $inst]} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } else {
                lappend inputs $net
            }
        }
        lappend removed_cells $inst
        set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
        if {[dict exists $before [$inst getName]]} {
            dict set swept [$inst getName] [[$inst getMaster] getName]
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        foreach net [lsort -unique $inputs] {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
                continue
            }
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                lappend next [$driver getInst]
            }
        }
    }
    set pending $next
}
set swept_count [dict size $swept]
puts "$stage: $swept_count released cells swept, [expr {[llength $removed_cells] - $swept_count}] new cells unused"

# ============================================================================
# Placement of the new cells
# ============================================================================
# A new cell is drawn to the driver of each net it reads and to the loads
# of each net it drives, so that a reused net with many loads does not
# pull it to their middle. The new cells' estimates are relaxed together
# (Jacobi) until the largest move is under a site.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set is_new {}
foreach inst $new_insts {
    dict set is_new $inst 1
}
set fixed {}
set links {}
foreach inst $new_insts {
    set points {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set others [list [net_driver $net]]
        } else {
            set others [lmap other [$net getITerms] {
                expr {[$other isInputSignal] ? $other : [continue]}
            }]
        }
        foreach other $others {
            if {$other eq "NULL"} {
                continue
            }
            if {[dict exists $is_new [$other getInst]]} {
                lappend neighbours [$other getInst]
            } else {
                lappend points [pin_location $other]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    if {![llength $points] && ![llength $neighbours]} {
        error "$stage: no connected pin places [$inst getName]"
    }
    dict set fixed $inst $points
    dict set links $inst $neighbours
}

set core [$block getCoreArea]
set estimate {}
foreach inst $new_insts {
    set points [dict get $fixed $inst]
    if {[llength $points]} {
        set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
        set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
        dict set estimate $inst [list [expr {double($x) / [llength $points]}] [expr {double($y) / [llength $points]}]]
    } else {
        dict set estimate $inst [list [expr {double([$core xCenter])}] [expr {double([$core yCenter])}]]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set pass 0} {$pass < 1000} {incr pass} {
    set next {}
    set largest 0.0
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point [dict get $fixed $inst] {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        foreach other [dict get $links $inst] {
            lassign [dict get $estimate $other] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        lassign [dict get $estimate $inst] old_x old_y
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set largest [expr {max($largest, abs($x - $old_x), abs($y - $old_y))}]
        dict set next $inst [list $x $y]
    }
    set estimate $next
    if {$largest < $site_width} {
        break
    }
}
puts "$stage: new cells placed after [expr {$pass + 1}] relaxation passes"
foreach inst $new_insts {
    lassign [dict get $estimate $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock, scan enable and chain of the added registers
# ============================================================================
set old_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend old_flops $inst
    }
}

proc distance2 {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {double($ix - $x) ** 2 + double($iy - $y) ** 2}]
}

foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set nearest ""
    set best Inf
    foreach other $old_flops {
        set distance [distance2 $other $x $y]
        if {$distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
    }
    puts "$stage: [$flop getName] clocked from [[[$flop findITerm CLK] getNet] getName] beside [$nearest getName]"
}

# The added flops go between the two consecutive flops of the chain link
# that passes nearest their centre, in their order along that link.
set chain_picked ""
set chain_length ""
if {[llength $new_flops]} {
    set centre_x 0.0
    set centre_y 0.0
    foreach flop $new_flops {
        lassign [$flop getLocation] x y
        set centre_x [expr {$centre_x + $x / double([llength $new_flops])}]
        set centre_y [expr {$centre_y + $y / double([llength $new_flops])}]
    }
    set best Inf
    dict for {chain flops} $chains {
        for {set i 0} {$i < [llength $flops] - 1} {incr i} {
            lassign [[lindex $flops $i] getLocation] ax ay
            lassign [[lindex $flops $i+1] getLocation] bx by
            set dx [expr {double($bx - $ax)}]
            set dy [expr {double($by - $ay)}]
            set length2 [expr {$dx * $dx + $dy * $dy}]
            set t [expr {$length2 > 0 ? (($centre_x - $ax) * $dx + ($centre_y - $ay) * $dy) / $length2 : 0.0}]
            set t [expr {min(1.0, max(0.0, $t))}]
            set distance [expr {($ax + $t * $dx - $centre_x) ** 2 + ($ay + $t * $dy - $centre_y) ** 2}]
            if {$distance < $best} {
                set best $distance
                set chain_picked $chain
                set link $i
            }
        }
    }
    set flops [dict get $chains $chain_picked]
    set from [lindex $flops $link]
    set to [lindex $flops $link+1]
    lassign [$from getLocation] ax ay
    lassign [$to getLocation] bx by
    set keyed {}
    foreach flop $new_flops {
        lassign [$flop getLocation] x y
        lappend keyed [list [expr {($x - $ax) * double($bx - $ax) + ($y - $ay) * double($by - $ay)}] $flop]
    }
    set order [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

    set to_si [$to findITerm SI]
    set net [$to_si getNet]
    $to_si disconnect
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $net
        }
    }
    $to_si connect $net
    set chain_length [expr {[llength $flops] + [llength $new_flops]}]
    puts "$stage: [llength $new_flops] added flops in chain $chain_picked between [$from getName] and [$to getName]"
}

# ============================================================================
# Legalization
# ============================================================================
# Only new cells move: start cells keep their place, resized ones too
# (flow/eco1/legalize.tcl).
proc legalize {} {
    global block before stage
    return [eco1_legalize $block $before $stage]
}

proc report_slack {label} {
    estimate_parasitics -placement
    puts [format "%s: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $::stage $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

legalize
report_slack "placed, before repair"

# ============================================================================
# Repair of the new logic
# ============================================================================
# The copied cones hold no buffers, so repair_design buffers the new nets.
# repair_timing may size released cells but neither removes their buffers
# nor swaps or clones them, which would reach into routed nets that the
# patch does not need.
set_dont_use $dont_use_cells
repair_design
# A resize that does not fit in place is taken back and its cell held, so
# the repair runs again on the others, three times at most.
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    set reverted [legalize]
    report_slack "repaired, pass $pass"
    if {$reverted == 0} {
        break
    }
    estimate_parasitics -placement
}
global_connect
require_supplies

write_chain_report $block $level_dir/${stage}_scan_chains.rpt
if {$chain_picked ne ""} {
    lassign [trace_chain $block $chain_picked] first flops latches
    if {[llength $flops] != $chain_length} {
        error "$stage: chain $chain_picked traces as [llength $flops] flops, expected $chain_length"
    }
}

# ============================================================================
# Patch size
# ============================================================================
set added 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        puts "$stage: resized $name from [dict get $before $name] to [[$inst getMaster] getName]"
    }
}
set removed 0
foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
        incr removed
    }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
dict for {net_name where} [worker_line_nets $block] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
        puts "$stage: $net_name is cut on a gcell line at $where, routed again"
    }
}
puts "$stage: $added cells added, $removed removed, $resized resized, $rerouted nets routed again"

global_route -end_incremental
estimate_parasitics -global_routing
puts [format "%s: global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 > $level_dir/$stage.grt.setup.rpt
report_checks -path_delay min -group_path_count 5 > $level_dir/$stage.grt.hold.rpt
if {!$::env(ECO1_DETAILED_ROUTE)} {
    write_stage_summary $stage [list changed_pins [llength [dict get $patch reconnect]] \
        added_registers [llength $new_flops] cone_cells [llength [dict get $patch cells]] \
        reused_nets [llength [dict get $patch reused]] cells_added $added cells_removed $removed \
        cells_resized $resized nets_rerouted $rerouted]
    exit
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter 16 -verbose 1
set violations [detailed_route_num_drvs]

estimate_parasitics -placement
write_stage_summary $stage [list changed_pins [llength [dict get $patch reconnect]] \
    added_registers [llength $new_flops] cone_cells [llength [dict get $patch cells]] \
    reused_nets [llength [dict get $patch reused]] cells_added $added cells_removed $removed \
    cells_resized $resized nets_rerouted $rerouted scan_chain $chain_picked \
    scan_chain_flops $chain_length router_violations $violations]
report_checks -path_delay max -group_path_count 5 > $level_dir/$stage.setup.rpt
if {$violations > 0} {
    error "$stage: detailed routing left $violations violations"
}
write_db $::env(OUT_DB)
