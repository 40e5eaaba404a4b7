# ============================================================================
# floorplan.tcl
# Top-level die, macros, PLL keep-out and ports
# ============================================================================

source flow/common.tcl
source flow/top/views.tcl
source flow/top/ports.tcl

read_top_lefs
read_top_libs
read_verilog $level_dir/1_synth.v
link_design rxfe_top

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc snap_up {value grid}   { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# ============================================================================
# Die size
# ============================================================================
# The die follows the lane outline. The spine must be at least a quarter of
# the die height and must leave a band between the two SRAM rows for the
# east-west buses (22 um; half that overflowed M2 to M6 beside the SRAMs).
# The widest channels then give a die near 2:1. The north and south insets
# hold two rows for the ADC port buffers, below the lanes' 2 um halo, with
# one row height left free at the die edge.
set lane_master [[ord::get_db] findMaster rxfe_lane]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_master [[ord::get_db] findMaster fakeregfile_32x46]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

set site_width   0.054
set row_height   0.270
set inset        2.160
set inset_ns     2.970
set channel_min  4.320
set channel_max  12.000
set sram_gap     2.160
set spine_band   22.000

set rows_height [expr {2 * $inset_ns + 2 * $lane_height}]
set spine [expr {max($rows_height / 3.0, 2 * ($sram_gap + $sram_height) + $spine_band)}]
set height [snap_up [expr {$rows_height + $spine}] [expr {2 * $row_height}]]
set width_min [expr {2 * $inset + 4 * $lane_width + 3 * $channel_min}]
set width_max [expr {2 * $inset + 4 * $lane_width + 3 * $channel_max}]
set width [expr {min(max(2.0 * $height, $width_min), $width_max)}]
if {$width > 2.0 * $height} {
    set height [snap_up [expr {$width / 2.0}] [expr {2 * $row_height}]]
}
set width   [snap_down $width 0.432]
set channel [expr {($width - 2 * $inset - 4 * $lane_width) / 3.0}]
set spine   [expr {$height - 2 * $inset_ns - 2 * $lane_height}]

puts [format "Lane outline      %8.3f x %8.3f um" $lane_width $lane_height]
puts [format "Die               %8.3f x %8.3f um  (ratio %.3f)" $width $height [expr {$width / $height}]]
puts [format "Channel           %8.3f um" $channel]
puts [format "Spine             %8.3f um  (%.1f%% of the die height)" $spine [expr {100.0 * $spine / $height}]]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $inset $row_height [expr {$width - $inset}] [expr {$height - $row_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# PLL keep-out
# ============================================================================
# A quarter of the die height tall and a twelfth of its width wide at the
# middle of the west edge, snapped outwards to sites and rows.
set keepout_x1 0.0
set keepout_x2 [snap_up [expr {$width / 12.0}] $site_width]
set keepout_y1 [snap_down [expr {$height / 2.0 - $height / 8.0}] $row_height]
set keepout_y2 [snap_up [expr {$height / 2.0 + $height / 8.0}] $row_height]

create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
}

# ============================================================================
# Lanes and SRAMs
# ============================================================================
source flow/top/macros.tcl

# ============================================================================
# Rows and taps
# ============================================================================
# Rows are cut here rather than by tapcell, which left row pieces under a
# lane's edge between two SRAM halos. Every macro keeps a 2 um halo free of
# rows, and the keep-out has none, so no rail or tap lands on its layers.
set row_halo 2.0
set row_min_width 2.0
# Rows stop the halo short of the keep-out above and below it too, since a
# rail on its edge loses its M2 rail and vias to the blocked layers.
set blocked [list [list $keepout_x1 [expr {$keepout_y1 - $row_halo}] $keepout_x2 [expr {$keepout_y2 + $row_halo}]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $row_halo}] [expr {[um [$box yMin]] - $row_halo}] \
                          [expr {[um [$box xMax]] + $row_halo}] [expr {[um [$box yMax]] + $row_halo}]]
}

set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_x1 [um [$box xMin]]
    set row_y1 [um [$box yMin]]
    set row_y2 [um [$box yMax]]
    set pieces [list [list $row_x1 [um [$box xMax]]]]
    foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {$y1 >= $row_y2 || $y2 <= $row_y1} { continue }
        set x1 [expr {$row_x1 + [snap_down [expr {$x1 - $row_x1}] $site_width]}]
        set x2 [expr {$row_x1 + [snap_up   [expr {$x2 - $row_x1}] $site_width]}]
        set kept {}
        foreach piece $pieces {
            lassign $piece a b
            if {$x2 <= $a || $x1 >= $b} {
                lappend kept $piece
                continue
            }
            if {$x1 > $a} { lappend kept [list $a $x1] }
            if {$x2 < $b} { lappend kept [list $x2 $b] }
        }
        set pieces $kept
    }
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece a b
        if {$b - $a < $row_min_width} { continue }
        set sites [expr {int(round(($b - $a) / $site_width))}]
        odb::dbRow_create $block ROW_$row_index $site [dbu $a] [dbu $row_y1] $orient HORIZONTAL \
            $sites [$site getWidth]
        incr row_index
    }
}

# The lanes' taps are TAPCELL_ASAP7_75t_L, and sign-off counts a lane's
# n-wells as tapped only through a tap master that the top places itself.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 0 \
    -halo_width_y 0

# ============================================================================
# Scan flops
# ============================================================================
# As in the lane: synchronizer first stages stay plain, and the reset
# synchronizer's flops have no scan twin.
set scan_keep   [list {*.stage1\[*}]
set scan_report $level_dir/2_scan_swap.rpt
source scripts/scan_swap.tcl

# ============================================================================
# Clock root and reset synchronizer
# ============================================================================
# Placed by hand in one row at the east side of the keep-out, beside the
# PLL, and held FIRM through global placement. A placement region here made
# the global placer diverge.
set root_instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    if {[regexp {clock_mux|reset_sync} [$inst getName]]} {
        lappend root_instances $inst
    }
}
if {[llength $root_instances] == 0} {
    utl::error FLW 1 "No clock mux or reset synchronizer cells found at the top."
}

set root_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] <= $height / 2.0 && [um [$box yMax]] > $height / 2.0 &&
        abs([um [$box xMin]] - $keepout_x2) < $site_width} {
        set root_row $row
    }
}
if {$root_row eq ""} {
    utl::error FLW 3 "No row starts at the east side of the keep-out."
}
set root_box [$root_row getBBox]
set x [expr {[um [$root_box xMin]] + 10 * $site_width}]
foreach inst $root_instances {
    place_inst -name [$inst getName] -location [list $x [um [$root_box yMin]]] \
        -orientation [$root_row getOrient] -status FIRM
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + 4 * $site_width}]
}
puts "Clock root: [llength $root_instances] cells east of the keep-out"

# ============================================================================
# Ports
# ============================================================================
set m5_pitch 0.048
set m5_offset 0.012
set pin_depth 0.500

# ADC ports on M5, straight across the inset from the lane pin they feed
set adc_count 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^(adc[0-7]_data|clk_adc[0-7]|rst_adc[0-7]_n)} $port]} { continue }
    set lane_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "rxfe_lane"} { set lane_pin $iterm }
    }
    if {$lane_pin eq ""} {
        utl::error FLW 2 "Port $port does not reach a lane pin directly."
    }
    set pin_box [$lane_pin getBBox]
    set x [expr {round(([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2.0 / 0.001) * 0.001}]
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    if {[um [$pin_box yMin]] < $height / 2.0} {
        set y 0.0
    } else {
        set y $height
    }
    place_pin -pin_name $port -layer M5 -location [list $x $y] \
        -pin_size {0.024 0.400} -force_to_die_boundary
    incr adc_count
}
puts "ADC ports placed: $adc_count"

# Clock, reset and test ports on M6 within the keep-out span, clk_core at the
# middle. They stay in the band between the SRAMs of lanes 0 and 4, where
# rows reach the keep-out for their buffers.
set band_y1 0.0
set band_y2 $height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} { continue }
    set box [$inst getBBox]
    if {[um [$box yMax]] < $height / 2.0} {
        set band_y1 [expr {max($band_y1, [um [$box yMax]] + $row_halo)}]
    } else {
        set band_y2 [expr {min($band_y2, [um [$box yMin]] - $row_halo)}]
    }
}
set band_y1 [expr {max($band_y1, $keepout_y1)}]
set band_y2 [expr {min($band_y2, $keepout_y2)}]
set west_ports {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(rst_core_n|scan_clk|scan_en|test_mode|scan_in|scan_out)} $port]} {
        lappend west_ports $port
    }
}
set west_ports [lsort -dictionary $west_ports]
set west_half [expr {[llength $west_ports] / 2}]
set west_ports [linsert $west_ports $west_half clk_core]
set m6_pitch 0.064
set m6_offset 0.016
set west_step [expr {($band_y2 - $band_y1) / ([llength $west_ports] + 1)}]
set index 0
foreach port $west_ports {
    incr index
    set y [expr {$band_y1 + $index * $west_step}]
    set y [expr {$m6_offset + round(($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
    place_pin -pin_name $port -layer M6 -location [list 0 $y] \
        -pin_size [list [expr {2 * $pin_depth}] 0.032] -force_to_die_boundary
}

# Equalizer and management ports on the east edge within the spine band
set spine_y1 [expr {$inset_ns + $lane_height}]
set spine_y2 [expr {$height - $inset_ns - $lane_height}]
set east_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(eq[0-7]_|mgmt_)} [$bterm getName]]} {
        lappend east_ports [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$spine_y1 + 1.0}]-[expr {$spine_y2 - 1.0}]
set buses {}
foreach name $east_ports {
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
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks

# ============================================================================
# Port buffers
# ============================================================================
# Every switching port gets a buffer of the top at its pin. The ADC buffers
# sit in the inset straight below or above their lane pin, one cell type
# for data, clock and reset, so the lane sees the top's window moved only
# by their mismatch, and they and their nets are dont_touch. The others
# stay free for the resizer, which cannot buffer a net in front of a
# dont_touch load, and which keeps a buffer that meets a port. The scan
# ports get theirs once the chains are stitched.
set south_rows {}
set north_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $inset_ns - $row_halo} {
        lappend south_rows [list [$box yMin] $row]
    } elseif {[um [$box yMin]] >= $height - $inset_ns + $row_halo} {
        lappend north_rows [list [$box yMin] $row]
    }
}
set south_rows [lsort -integer -index 0 $south_rows]
set north_rows [lsort -integer -decreasing -index 0 $north_rows]

# Rows holding x, nearest the die edge first
proc inset_rows {rows x} {
    set found {}
    foreach item $rows {
        set box [[lindex $item 1] getBBox]
        if {[ord::microns_to_dbu $x] > [$box xMin] && [ord::microns_to_dbu $x] < [$box xMax]} {
            lappend found [lindex $item 1]
        }
    }
    return $found
}

set buffered {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^scan_(in|out)} $port]} { continue }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set buffer [buffer_port $port]
    if {[regexp {^(adc[0-7]_data|clk_adc[0-7]|rst_adc[0-7]_n)} $port]} {
        set rows [inset_rows [expr {$pin_y < $height / 2.0 ? $south_rows : $north_rows}] $pin_x]
        place_port_buffer $buffer $rows $pin_x 2.0
        $buffer setDoNotTouch 1
        [[$buffer findITerm A] getNet] setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    } elseif {$pin_x > $width / 2.0} {
        set edge [expr {$width - $inset}]
        place_port_buffer $buffer [rows_near $pin_y east [expr {$edge - 1.0}]] $edge
    } else {
        set edge [expr {$keepout_x2 + $row_halo}]
        place_port_buffer $buffer [rows_near $pin_y west [expr {$edge + 1.0}]] $edge
    }
    lappend buffered $port
}
puts "Port buffers placed: [llength $buffered]"

# The inset rows hold the ADC buffers only.
create_blockage -region [list 0 0 $width [expr {$inset_ns - $row_halo}]]
create_blockage -region [list 0 [expr {$height - $inset_ns + $row_halo}] $width $height]

# Between an SRAM of the south row and the one above it, the spine band is
# all the east-west buses have. The placer filled it with logic, and global
# routing overflowed there by one track on M2, M4 and M6 (a build from an
# empty folder at commit 506d771), so the band is kept free of cells.
set band_blockages 0
foreach south [$block getInsts] {
    if {[[$south getMaster] getName] ne "fakeregfile_32x46"} { continue }
    set south_box [$south getBBox]
    foreach north [$block getInsts] {
        if {[[$north getMaster] getName] ne "fakeregfile_32x46"} { continue }
        set north_box [$north getBBox]
        if {[$north_box yMin] <= [$south_box yMax] || [$north_box xMin] != [$south_box xMin]} { continue }
        set blockage [odb::dbBlockage_create $block \
            [expr {[$south_box xMin] - [ord::microns_to_dbu $row_halo]}] [$south_box yMax] \
            [expr {[$south_box xMax] + [ord::microns_to_dbu $row_halo]}] [$north_box yMin]]
        $blockage setSoft
        incr band_blockages
    }
}
if {$band_blockages != 8} {
    error "expected 8 SRAM pairs across the spine band, found $band_blockages"
}

# ============================================================================
# Checkpoint
# ============================================================================
write_db $level_dir/2_floorplan.odb
write_stage_summary 2_floorplan [list \
    die_um      [format "%.3f x %.3f" $width $height] \
    die_ratio   [format "%.3f" [expr {$width / $height}]] \
    lane_um     [format "%.3f x %.3f" $lane_width $lane_height] \
    channel_um  [format "%.3f" $channel] \
    spine_um    [format "%.3f" $spine] \
    keepout_um  [format "%.3f %.3f %.3f %.3f" $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]]
