# ============================================================================
# top_views.tcl
# Abstract LEF and timing view of the routed top
# ============================================================================

source flow/common.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEW_DIR)
set work_dir  $::env(VIEW_WORK)
file mkdir $views_dir $work_dir

# One corner a session, with the lane's view of the same corner.
read_level_libs $corner
read_db $::env(LEVEL_DB)

# ============================================================================
# Constraints
# ============================================================================
# As for the lane: no set_driving_cell, whose delay write_timing_model would
# put into every arc, and the scan links timed so that the scan ports get
# arcs.
set handle [open constraints/rxfe_top_func.sdc]
set sdc_text [read $handle]
close $handle
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text]
set view_sdc $work_dir/rxfe_top_views_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $sdc_text
close $handle
puts "Dropped $dropped set_driving_cell commands for the timing view"

set ::clock_tree_built 1
read_sdc_strict $view_sdc
free_scan_enable
read_spef $::env(LEVEL_SPEF)

# ============================================================================
# Timing view
# ============================================================================
set lib_file $views_dir/rxfe_top_$corner.lib
write_timing_model -library_name rxfe_top_$corner -cell_name rxfe_top $lib_file

# The resets reach only the asynchronous pins of the reset synchronizers,
# in the top and in the lanes. The model writes those as setup and hold
# checks, which a chip would report as unconstrained, so they go back to
# recovery and removal, as in the lane's view.
set handle [open $lib_file]
set lib_text [read $handle]
close $handle

proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "unterminated group at $start in the top view"
}

set reset_pins 0
foreach port [get_ports {rst_core_n rst_adc*_n}] {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\")" $lib_text]
    if {$start < 0} {
        error "top view has no pin $name"
    }
    set end [group_end $lib_text $start]
    set group [string map {setup_rising recovery_rising hold_rising removal_rising} \
                   [string range $lib_text $start $end]]
    set lib_text [string replace $lib_text $start $end $group]
    incr reset_pins
}
puts "Reset pins given recovery and removal checks: $reset_pins"

# Pin limits
source flow/views/pin_limits.tcl
set lib_text [write_pin_limits $lib_text [measure_pin_limits] \
    "Pin max_transition and max_capacitance added by flow/views/pin_limits.tcl at $corner"]

set handle [open $lib_file w]
puts -nonewline $handle $lib_text
close $handle

# ============================================================================
# Abstract
# ============================================================================
# Every layer the top uses is blocked over its whole area, so a chip routes
# over it from M8 up. The PLL keep-out holds no cells and no wiring below
# M5, so the implant layers and M1 to M4 are opened there again for the
# chip's PLL.
if {$corner eq "SS"} {
    set lef_file $views_dir/rxfe_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # The insets' soft blockages only kept the placer out of the buffer rows.
    set blockages {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            lappend blockages $blockage
        }
    }
    if {[llength $blockages] != 1} {
        error "expected the PLL keep-out as the one hard placement blockage, found [llength $blockages]"
    }
    set keepout [[lindex $blockages 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                 {ord::dbu_to_microns $value}] x1 y1 x2 y2
    set die_rect [format "RECT  %g %g %g %g ;" $x1 $y1 $x2 $y2]
    lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] \
                 {ord::dbu_to_microns $value}] kx1 ky1 kx2 ky2
    set around {}
    foreach {a b c d} [list $x1 $y1 $x2 $ky1  $x1 $ky2 $x2 $y2  $x1 $ky1 $kx1 $ky2  $kx2 $ky1 $x2 $ky2] {
        if {$c > $a && $d > $b} {
            lappend around [format "RECT  %g %g %g %g ;" $a $b $c $d]
        }
    }

    set handle [open $lef_file]
    set lef_lines [split [read $handle] "\n"]
    close $handle
    set layer ""
    set opened 0
    set written {}
    foreach line $lef_lines {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            lappend written $line
        } elseif {[string trim $line] eq $die_rect && $layer ni {M5 M6 M7}} {
            foreach rect $around {
                lappend written "     $rect"
            }
            incr opened
        } else {
            lappend written $line
        }
    }
    if {$opened != 10} {
        error "opened the keep-out on $opened layers of the abstract, not the 10 below M5"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $written "\n"]
    close $handle
    puts [format "PLL keep-out %g %g %g %g opened on %d layers of the abstract" $kx1 $ky1 $kx2 $ky2 $opened]
}
