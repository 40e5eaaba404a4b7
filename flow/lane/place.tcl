# ============================================================================
# place.tcl
# Lane pins, timing-driven placement and repair at SS
# ============================================================================

source flow/common.tcl

read_cell_libs
read_db $level_dir/3_pdn.odb
read_sdc_strict constraints/rxfe_lane_func.sdc

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# ============================================================================
# Kept instances
# ============================================================================
# The constraints name the clock mux cells, and the synchronizer first
# stages must stay as built, so the repair steps leave them alone. This
# follows the power grid because global_connect skips dont_touch cells.
set kept {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern [list {*_mux.u_*} {*.stage1\[*}] {
        if {[string match $pattern $name]} {
            $inst setDoNotTouch 1
            lappend kept $name
        }
    }
}
puts "dont_touch set on [llength $kept] instances"

# ============================================================================
# Pins
# ============================================================================
# The ADC port sits on the south (outer) edge, every port towards the spine
# on the north edge, both on vertical M5. The west 40 um of the north edge
# faces the PLL keep-out in lanes 0 and 4 and holds no pin.
set die_width   [ord::dbu_to_microns [[$block getDieArea] dx]]
set north_start 41.0
set edge_clear  1.0

set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(adc_data|clk_adc$|adc_rst_n$)} $name]} {
        lappend south_pins $name
    } else {
        lappend north_pins $name
    }
}

# The top buffers each ADC pin in its inset, straight below the pin, with
# one cell type for data and clock. The pins are spread at 18 M5 tracks so
# that every buffer fits under its own pin and the wires match. clk_adc
# and adc_rst_n sit at the middle of the bus.
set adc_order {}
for {set bit 0} {$bit < 16} {incr bit} { lappend adc_order "adc_data\[$bit\]" }
lappend adc_order clk_adc adc_rst_n
for {set bit 16} {$bit < 32} {incr bit} { lappend adc_order "adc_data\[$bit\]" }
if {[lsort $adc_order] ne [lsort $south_pins]} {
    utl::error FLW 20 "ADC pins differ from the planned order: $south_pins"
}
set m5_pitch   0.048
set m5_offset  0.012
set adc_pitch  [expr {18 * $m5_pitch}]
set adc_start  [expr {$die_width / 2.0 - ([llength $adc_order] - 1) * $adc_pitch / 2.0}]
set adc_start  [expr {$m5_offset + round(($adc_start - $m5_offset) / $m5_pitch) * $m5_pitch}]
set index 0
foreach name $adc_order {
    place_pin -pin_name $name -layer M5 \
        -location [list [expr {$adc_start + $index * $adc_pitch}] 0] \
        -pin_size {0.024 0.084} -force_to_die_boundary
    incr index
}

set_io_pin_constraint -pin_names $north_pins \
    -region top:$north_start-[expr {$die_width - $edge_clear}]

# Each bus keeps its bits together and in order along its edge.
set buses {}
foreach name $north_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    }
}
dict for {bus bits} $buses {
    set ordered {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
    set_io_pin_constraint -group -order -pin_names $ordered
}

# Cells are spread once without the pins, the pins follow the cells, and
# the timed placement then starts from both. The target density sits a
# little above an even spread of the cells over the core.
set density [expr {[gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1] + 0.05}]

global_placement -skip_io -density $density -pad_left 1 -pad_right 1
place_pins -hor_layers M4 -ver_layers M5

# ============================================================================
# Global placement
# ============================================================================
utl::teeStringBegin
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
set placer_log [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -line {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $placer_log] end]

# ============================================================================
# Scan chains
# ============================================================================
set scan_level  lane
set scan_report $level_dir/4_scan_chains.rpt
source scripts/scan_stitch.tcl
free_scan_enable

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement

# buffer_ports leaves out inputs under case analysis, so test_mode and
# scan_en get their buffers by hand.
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_buffer
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

repair_design

# Repair aims 20 ps past zero, because legalization, the clock tree and
# routed wires still take from the slack.
repair_timing -setup -setup_margin 20 -repair_tns 100

# ============================================================================
# Legalization
# ============================================================================
detailed_placement
optimize_mirroring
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
report_tns
report_wns
report_design_area

write_db $level_dir/4_place.odb
write_stage_summary 4_place [list overflow $overflow density [format %.3f $density]]
