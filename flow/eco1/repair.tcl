# ============================================================================
# repair.tcl
# Setup repair of the routed ECO on extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/route_cuts.tcl
source flow/eco1/legalize.tcl

read_level_libs SS
read_db $::env(IN_DB)
read_level_sdc
set_level_layers
set_flow_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set stage 5_3_eco1_repair


proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc report_slack {label} {
    puts [format "%s: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $::stage $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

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
remove_fillers
global_route -start_incremental

# Placement estimates read the copied cones 60 to 70 ps faster than
# extraction did, so this round repairs on the extracted parasitics of the
# routed patch. Nets that the repair changes are estimated again.
read_spef $::env(IN_SPEF)
report_slack "extracted"

# ============================================================================
# Repair
# ============================================================================
# With the start's margin as the target only the patch's paths fall
# below it, so released paths stay as they are. The round only sizes
# cells: on release 1.0.1's top, buffering stopped with RSZ-0074 on
# _00113_, whose global routes loaded from the routed database reached 1
# of its 12 pins.
# A resize that does not fit in place is taken back and its cell held
# (flow/eco1/legalize.tcl), and the repair runs again, three times at most.
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    set reverted [eco1_legalize $block $before $stage]
    report_slack "repaired, pass $pass"
    if {$reverted == 0} {
        break
    }
}
global_connect
require_supplies

# ============================================================================
# Routing of the changed nets
# ============================================================================
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        puts "$stage: resized $name from [dict get $before $name] to [[$inst getMaster] getName]"
    }
}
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
puts "$stage: $added cells added, $resized resized, $rerouted nets routed again"

global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter 16 -verbose 1
set violations [detailed_route_num_drvs]

write_stage_summary $stage [list cells_added $added cells_resized $resized \
    nets_rerouted $rerouted router_violations $violations]
if {$violations > 0} {
    error "$stage: detailed routing left $violations violations"
}
write_db $::env(OUT_DB)
