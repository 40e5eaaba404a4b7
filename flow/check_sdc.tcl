# ============================================================================
# check_sdc.tcl
# Strict constraint read and endpoint check on one database
# ============================================================================

source flow/common.tcl

read_cell_libs
read_db $::env(DESIGN_DB)
read_sdc_strict $::env(SDC_FILE)
require_constrained [file rootname [file tail $::env(DESIGN_DB)]].$::env(MODE) \
    [expr {$::env(MODE) eq "shift"}]
puts "$::env(SDC_FILE): read without unmatched objects, no unconstrained endpoint"
