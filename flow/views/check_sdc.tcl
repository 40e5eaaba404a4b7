# ============================================================================
# check_sdc.tcl
# Written constraints read back in plain sta
# ============================================================================

source flow/views/figures.tcl

set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set design    rxfe_$level
set view_dir  $::env(VIEW_DIR)
set sdc_file  $::env(VIEW_SDC)
set fault     [expr {[info exists ::env(VIEW_FAULT)] ? $::env(VIEW_FAULT) : ""}]
set tolerance 0.1
set failures  0

proc item {passed label detail} {
    global failures
    puts [format "%s  %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $detail]
    if {!$passed} {
        incr failures
    }
}

proc finish {} {
    global failures level mode corner
    puts [format "%s  %s %s %s constraints, %d failed" \
              [expr {$failures ? "FAIL" : "PASS"}] $level $mode $corner $failures]
    exit [expr {$failures ? 1 : 0}]
}

# ============================================================================
# Libraries and netlist
# ============================================================================
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
if {$level eq "top"} {
    read_liberty $lib_dir/fakeregfile_32x46.lib
    read_liberty $::env(LANE_VIEW_DIR)/rxfe_lane_$corner.lib
}
read_verilog $view_dir/$design.v
link_design $design

# ============================================================================
# Planted faults
# ============================================================================
# clock: the last clock created goes, with every line that names it, so the
# file still reads cleanly and only the timing can tell.
# object: one set_load names a port that does not exist.
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle

if {$fault eq "clock"} {
    set created [regexp -all -inline -line {^create_clock -name (\S+)} $sdc_text]
    if {![llength $created]} {
        error "no create_clock in $sdc_file"
    }
    set removed [lindex $created end]
    set kept {}
    foreach command [split [string map [list "\\\n" " "] $sdc_text] "\n"] {
        if {![regexp "\\m$removed\\M" $command]} {
            lappend kept $command
        }
    }
    set sdc_text [join $kept "\n"]
    puts "injected fault: clock ($removed and the lines naming it removed)"
} elseif {$fault eq "object"} {
    if {![regsub -line {^(set_load .*\[get_ports \{[^\}]+)} $sdc_text {\1_missing} sdc_text]} {
        error "no set_load in $sdc_file"
    }
    puts "injected fault: object (a set_load port renamed)"
} elseif {$fault ne ""} {
    error "unknown fault $fault"
}

set read_file $::env(VIEW_WORK)/[file rootname [file tail $sdc_file]].read.sdc
set handle [open $read_file w]
puts -nonewline $handle $sdc_text
close $handle

# ============================================================================
# Stand-alone read
# ============================================================================
# Every object query must match, and the read must print no warning.
set sources [regexp -all -line {^\s*source\s} $sdc_text]
item [expr {$sources == 0}] sources "$sources source commands in [file tail $sdc_file]"

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [eval [linsert $args 0 ::loose_QUERY]]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
sta::redirect_string_begin
set failed [catch {read_sdc $read_file} message]
set printed [sta::redirect_string_end]
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $printed]
item [expr {!$failed}] read [expr {$failed ? $message : "read cleanly"}]
item [expr {![llength $warnings]}] warnings \
    "[llength $warnings] printed while reading [lrange $warnings 0 2]"
if {$failed} {
    finish
}

read_spef $view_dir/${design}_$corner.spef

# ============================================================================
# Timing against the project constraints
# ============================================================================
set reference [read_figures $::env(VIEW_FIGURES)]
set measured  [timing_figures]

set compared 0
set worst_difference 0.0
set differing {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $measured]]] {
    set expected [expr {[dict exists $reference $key] ? [dict get $reference $key] : "absent"}]
    set found    [expr {[dict exists $measured $key] ? [dict get $measured $key] : "absent"}]
    incr compared
    if {[string is double -strict $expected] && [string is double -strict $found]} {
        set difference [expr {abs($expected - $found)}]
        set worst_difference [expr {max($worst_difference, $difference)}]
        if {$difference <= $tolerance} {
            continue
        }
    } elseif {$expected eq $found} {
        continue
    }
    lappend differing "$key $expected/$found"
}

foreach check {setup hold} {
    item [expr {"${check}_wns" ni [lmap entry $differing {lindex $entry 0}]}] ${check}_wns \
        "[dict get $reference ${check}_wns] ps with the project SDC, [dict get $measured ${check}_wns] ps with [file tail $sdc_file]"
}
item [expr {![llength $differing]}] figures \
    [format "%d of %d figures differ by more than %.1f ps (worst numeric %.3f ps) %s" \
         [llength $differing] $compared $tolerance $worst_difference [lrange $differing 0 3]]
finish
