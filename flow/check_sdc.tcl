# ============================================================================
# check_sdc.tcl
# Strict constraint read and endpoint check on one database
# ============================================================================

source flow/common.tcl

read_cell_libs
read_db $::env(DESIGN_DB)
read_sdc_strict $::env(SDC_FILE)

# In shift, test_mode and scan_en hold every clock gate's SE at 1, and
# OpenSTA then passes no edge through the gate. As in flat timing, the
# constants move from the ports to the clock-mux selects and the scan
# flops' SE pins, and the gate enables stay free, so that the gated
# registers and a chain's end behind them are timed here too.
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set held {}
    foreach inverter [get_cells -hierarchical *u_select_inv] {
        set mux [string range [get_full_name $inverter] 0 end-[string length .u_select_inv]]
        lappend held {*}[get_pins [list $mux.u_select_inv/A $mux.u_gate1/B]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend held [get_pins [string map {\\ {}} [$inst getName]]/SE]
        }
    }
    set_case_analysis 1 $held
    puts "shift constants on [llength $held] clock-mux select and scan-enable pins"
}
require_constrained [file rootname [file tail $::env(DESIGN_DB)]].$::env(MODE) \
    [expr {$::env(MODE) eq "shift"}]
puts "$::env(SDC_FILE): read without unmatched objects, no unconstrained endpoint"
