# ============================================================================
# lane_views.tcl
# Abstract LEF and timing view of the placed lane
# ============================================================================

source flow/common.tcl

set corner    $::env(CORNER)
set views_dir $::env(LANE_VIEWS)
file mkdir $views_dir

# The shift view serves only the routed repair's shift hold finder: in
# shift the clk_half registers take the scan clock ahead of the divider,
# which the func view's clk_half arcs do not show.
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set view_name [expr {$mode eq "func" ? "rxfe_lane_$corner" : "rxfe_lane_${mode}_$corner"}]

# ============================================================================
# Corner libraries
# ============================================================================
# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_db $::env(LANE_DB)

# ============================================================================
# Constraints
# ============================================================================
# write_timing_model counts the port's driving cell into every arc (25 ps),
# so the view is written from a copy of the SDC without set_driving_cell.
set handle [open constraints/rxfe_lane_$mode.sdc]
set sdc_text [read $handle]
close $handle
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text]
set view_sdc $views_dir/[string map {rxfe_lane_ rxfe_lane_views_} $view_name].sdc
set handle [open $view_sdc w]
puts -nonewline $handle $sdc_text
close $handle
puts "Dropped $dropped set_driving_cell commands for the timing view"
# From the clock tree on, the view carries the lane's clock latency, and
# the scan links are timed as in the flow so that the scan ports get arcs.
set ::clock_tree_built [expr {$::env(LANE_TREE) eq "1"}]
read_sdc_strict $view_sdc
if {$mode eq "func"} {
    free_scan_enable
}

set_flow_rc
if {$::env(LANE_SPEF) ne ""} {
    read_spef $::env(LANE_SPEF)
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Timing view
# ============================================================================
set lib_file $views_dir/$view_name.lib
write_timing_model -library_name $view_name -cell_name rxfe_lane $lib_file

set handle [open $lib_file]
set lib_text [read $handle]
close $handle

proc pin_group {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "lane view has no pin $pin"
    }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $index] } }
        }
    }
    error "unterminated pin $pin in the lane view"
}

# The ADC reset only reaches the asynchronous resets of the lane's reset
# synchronizers. The model writes those as setup and hold checks, which the
# top then reports as unconstrained, so they go back to recovery and removal.
foreach pin {adc_rst_n} {
    lassign [pin_group $lib_text $pin] start end
    set group [string map {setup_rising recovery_rising hold_rising removal_rising} \
                   [string range $lib_text $start $end]]
    set lib_text [string replace $lib_text $start $end $group]
}

# write_timing_model leaves out every output launched by a generated clock,
# so the clk_half statistic ports would reach the top untimed. Each falls on
# a clk_core edge, so each gets a clk_core arc over the model's load table,
# measured here from the clk_core edge to the port.
if {![regexp {lu_table_template\((\w+)\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
        $lib_text -> template load_index]} {
    error "lane view has no load table template"
}
set loads [split [string map {" " ""} $load_index] ,]

set added {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    lassign [pin_group $lib_text $name] start end
    if {[string first timing [string range $lib_text $start $end]] >= 0} {
        continue
    }
    # Tied outputs (scan_out before stitching) have no path at all.
    set path_end [find_timing_paths -to $port -path_delay max]
    if {$path_end eq ""} {
        continue
    }
    set clock [get_property $path_end startpoint_clock]
    if {![get_property $clock is_generated]} {
        error "output $name is launched by [get_full_name $clock] and has no arc"
    }
    set tables {}
    foreach edge {rise fall} {
        set delays {}
        set slews {}
        foreach load $loads {
            set_load $load $port
            set path_end [find_timing_paths -${edge}_to $port -path_delay max]
            if {$path_end eq ""} {
                error "output $name has no timed path"
            }
            lappend delays [format %.5f [expr {[[$path_end path] arrival] * 1e12}]]
            lappend slews  [format %.5f [get_property [get_property $path_end endpoint] slew_max_$edge]]
        }
        append tables [format {
        cell_%s(%s) {
          index_1("%s");
          values("%s");
        }
        %s_transition(%s) {
          index_1("%s");
          values("%s");
        }} $edge $template $load_index [join $delays ,] $edge $template $load_index [join $slews ,]]
    }
    set arc [format {
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;%s
      }
    } $tables]
    set lib_text [string replace $lib_text $end $end "$arc\}"]
    lappend added $name
}
puts "Added clk_core arcs to [llength $added] clk_half outputs"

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
# Every layer the lane uses is blocked over its whole area, so the top
# routes over it on M7 only.
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/rxfe_lane.lef
}
