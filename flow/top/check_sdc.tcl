# ============================================================================
# check_sdc.tcl
# Strict constraint read and endpoint check of the top
# ============================================================================

source flow/common.tcl
source flow/top/views.tcl

read_top_libs
read_db $::env(DESIGN_DB)
read_sdc_strict $::env(SDC_FILE)
require_constrained [file rootname [file tail $::env(DESIGN_DB)]].$::env(MODE)
puts "$::env(SDC_FILE): read without unmatched objects, no unconstrained endpoint"
