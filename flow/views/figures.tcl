# ============================================================================
# figures.tcl
# Slack figures compared between project and written constraints
# ============================================================================

# Read by openroad and by plain sta alike, so only OpenSTA commands appear.
# A figure is a slack in ps, or "none" where nothing is timed.
proc slack_figure {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

proc timing_figures {} {
    set figures {}
    foreach side {max min} check {setup hold} {
        dict set figures ${check}_wns [slack_figure [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
        dict set figures ${check}_tns [slack_figure [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]

        # Worst slack of each capturing clock
        set worst {}
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_property $path_end endpoint_clock]
            set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
            set slack [get_property $path_end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        foreach name [lsort [dict keys $worst]] {
            dict set figures ${check}_clock_$name [slack_figure [dict get $worst $name]]
        }

        # Every port, so that a budget moved at one port shows
        foreach port [concat [all_inputs] [all_outputs]] {
            dict set figures ${check}_port_[get_full_name $port] \
                [slack_figure [get_property $port slack_$side]]
        }
    }

    # Unconstrained endpoints
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [string trim [sta::redirect_string_end]]
    dict set figures unconstrained_lines [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
    return $figures
}

proc write_figures {file figures} {
    set handle [open $file w]
    dict for {key value} $figures {
        puts $handle "$key $value"
    }
    close $handle
}

proc read_figures {file} {
    set handle [open $file]
    set figures {}
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[llength $line] != 2} {
            close $handle
            error "$file: unparsed line '$line'"
        }
        dict set figures {*}$line
    }
    close $handle
    return $figures
}
