# ============================================================================
# grt_hold.tcl
# Hold repair on global routes at one corner
# ============================================================================

source flow/common.tcl

# The tree-stage passes see placement parasitics only, and the top's SRAM
# inputs then missed hold by 36 ps at FF once routed. The lane keeps about
# 5 ps of hold at every corner for flat timing, where its hold reads a few
# picoseconds worse than alone. Each corner is
# repaired again here on global routes, one corner a session, with the SS
# pass last so that it repairs setup after the others' buffers.
set corner $::env(CORNER)
read_level_libs $corner
read_db $::env(IN_DB)
read_level_sdc

set_flow_rc
set_dont_use $dont_use_cells
set_level_layers

set block [ord::get_db_block]
set stage 5_1_grt_$corner

# ============================================================================
# Global routing
# ============================================================================
if {$::env(LEVEL) eq "top"} {
    set_global_routing_layer_adjustment M2-M5 0.20
    set_global_routing_layer_adjustment M6-M7 0.10
} else {
    set_global_routing_layer_adjustment M2-M7 0.25
}
set_macro_extension 2
global_route -congestion_iterations 20

estimate_parasitics -global_routing
report_stage_timing $stage.before

# ============================================================================
# Repair
# ============================================================================
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

if {$corner eq "SS"} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
}
repair_timing -hold -hold_margin 15 -allow_setup_violations

# Hold buffers went in after the last design-rule repair, and at the top
# 13 of them drove nets past the 320 ps slew limit at SS. Each pass
# therefore repairs slew and load again after its hold buffers.
repair_design

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}
puts "$stage: $added cells added"

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental

global_connect
require_supplies

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_stage_timing $stage
write_db $::env(OUT_DB)
write_stage_summary $stage [list repair_cells $added]
