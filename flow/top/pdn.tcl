# ============================================================================
# pdn.tcl
# Top-level power grid over cells, lanes and SRAMs
# ============================================================================

source flow/common.tcl
source flow/top/views.tcl

read_top_libs
read_db $level_dir/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
# Rails and M5/M6 straps as in the lane, with M7 straps over the whole core
# that are the top's supply pins. The M7 pitch is kept below the SRAM width
# of 6.08 um, so a VDD and a VSS pin strap cross every SRAM wherever it is
# placed. At 10.8 um an SRAM drew its current up to 5 um along M6.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.400 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart and the deck wants 45 nm, so the
# cuts are spread to a 0.34 x 0.08 um pitch here and in the lane grid.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Lane grid
# ============================================================================
# The lanes' supply pins are their M6 straps. The core grid's M7 straps
# cross them and are joined here.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells rxfe_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# SRAM grid
# ============================================================================
# fakeregfile_32x46 has its supply pins on M4. M5 straps across each SRAM
# reach them and meet the core grid's M6 straps above. The sign-off solver
# feeds an SRAM at the middle of each M4 pin, so the straps stand 0.54 um
# apart to keep that point close to a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 0.540 -offset 0.400
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# ADC pin tracks
# ============================================================================
# The insets' M5 straps feed the port buffer rows, but a strap on an ADC
# pin's track would meet the port pin and the wire up to the lane pin.
# Those pieces and their via stacks are taken out, and the rows keep the
# straps on either side. Their M3 and M4 via landings go with them.
set block  [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set lane_edge_south 0
set lane_edge_north [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxfe_lane"} { continue }
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $height / 2.0} {
        set lane_edge_south [expr {max($lane_edge_south, [$box yMin])}]
    } else {
        set lane_edge_north [expr {min($lane_edge_north, [$box yMax])}]
    }
}
set clear [ord::microns_to_dbu 0.150]
set tracks {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(adc[0-7]_data|clk_adc[0-7]|rst_adc[0-7]_n)} [$bterm getName]]} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend tracks [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
}
set doomed {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMin] >= $lane_edge_south && [$sbox yMax] <= $lane_edge_north} { continue }
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
                if {$level < 2 || $level > 5} { continue }
            } elseif {[[$sbox getTechLayer] getName] ni {M3 M4 M5}} {
                continue
            }
            foreach track $tracks {
                lassign $track x1 x2
                if {[$sbox xMin] < $x2 && [$sbox xMax] > $x1} {
                    lappend doomed $sbox
                    break
                }
            }
        }
    }
}
foreach sbox $doomed {
    odb::dbSBox_destroy $sbox
}
puts "Supply shapes taken off ADC pin tracks: [llength $doomed]"

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS
require_supplies

write_db $level_dir/3_pdn.odb
write_stage_summary 3_pdn
