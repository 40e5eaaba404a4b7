# ============================================================================
# grt.tcl
# Global routing and repair on routed estimates
# ============================================================================

source flow/common.tcl

read_level_libs
read_db $level_dir/5_cts.odb
read_level_sdc

set_flow_rc
set_dont_use $dont_use_cells
set_level_layers

set block [ord::get_db_block]

# ============================================================================
# Global routing
# ============================================================================
# A quarter of each layer is held back for the detailed router's pin
# access and the vias down to M1. At the top, M6 carries the east-west
# nets of the spine and M7 is almost empty, so they keep a tenth back.
# The top's rows are sparse (6% of the core holds cells), and a quarter on
# M2 to M5 left its global routes a few tracks short (builds at 506d771 and
# f58cc22), so the top keeps a fifth there.
if {$::env(LEVEL) eq "top"} {
    set_global_routing_layer_adjustment M2-M5 0.20
    set_global_routing_layer_adjustment M6-M7 0.10
} else {
    set_global_routing_layer_adjustment M2-M7 0.25
}
set_macro_extension 2

global_route -congestion_iterations 20 -verbose \
    -congestion_report_file $level_dir/5_1_grt.congestion.rpt

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -global_routing
report_stage_timing 5_1_grt.before

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}

global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file $level_dir/5_1_grt.congestion_repair.rpt

global_connect
require_supplies

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_design_area

write_db $level_dir/5_1_grt.odb
write_stage_summary 5_1_grt [list repair_cells $added]
