# ============================================================================
# pin_limits.tcl
# Pin slew and load limits for a level's timing view
# ============================================================================

# An input's max_transition is the largest slew at the pin that keeps every
# cell input on its net within that cell's limit, after the wire inside the
# level. An output's max_capacitance is the largest load outside that keeps
# the cell in front of it, and every other cell on its net, within their
# slew and load limits. Both are found by bisection on this session's
# parasitics, so they belong to its corner, and they are written after
# write_timing_model, since the port slews and loads set here would enter
# the model.

# ============================================================================
# Violating pins
# ============================================================================
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -verbose
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line name} [regexp -all -inline -line {^Pin (\S+)} $text] {
        dict set pins [string map {\\ ""} $name] 1
    }
    return $pins
}

# Leaf pins on a port's net, the port's own pin left out
proc port_net_pins {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
        error "no terminal for port [get_full_name $port]"
    }
    set net [$bterm getNet]
    set pins {}
    if {$net eq "NULL"} {
        return $pins
    }
    foreach iterm [$net getITerms] {
        lappend pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

# ============================================================================
# Bisection
# ============================================================================
# apply_cmd sets one port's value; every port is searched at once, one
# timing update a step. A port with no violation at the top of the range
# keeps the top, and one that violates at the bottom is an error.
proc bisect_limits {ports apply_cmd low high steps} {
    set watch {}
    foreach port $ports {
        dict set watch [get_full_name $port] [port_net_pins $port]
    }
    set lows {}
    set highs {}
    foreach port $ports {
        set name [get_full_name $port]
        dict set lows $name $low
        dict set highs $name $high
        {*}$apply_cmd $high $port
    }
    set violators [limit_violators]
    set open {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach pin [dict get $watch $name] {
            if {[dict exists $violators $pin]} {
                lappend open $port
                break
            }
        }
        if {$port ni $open} {
            dict set lows $name $high
        }
    }
    for {set step 0} {$step < $steps} {incr step} {
        foreach port $open {
            set name [get_full_name $port]
            {*}$apply_cmd [expr {([dict get $lows $name] + [dict get $highs $name]) / 2.0}] $port
        }
        set violators [limit_violators]
        foreach port $open {
            set name [get_full_name $port]
            set middle [expr {([dict get $lows $name] + [dict get $highs $name]) / 2.0}]
            set failed 0
            foreach pin [dict get $watch $name] {
                if {[dict exists $violators $pin]} {
                    set failed 1
                    break
                }
            }
            if {$failed} {
                dict set highs $name $middle
            } else {
                dict set lows $name $middle
            }
        }
    }
    foreach port $open {
        set name [get_full_name $port]
        if {[dict get $lows $name] <= $low} {
            error "port $name is over its limit at the bottom of the range"
        }
    }
    return $lows
}

# ============================================================================
# Limits
# ============================================================================
# Returns a dict of port name -> {kind value}, values in ps and fF rounded
# down, and restores the SDC's input slews and loads afterwards by leaving
# the session: the caller writes the view and exits.
proc measure_pin_limits {} {
    set inputs [all_inputs]
    set outputs [all_outputs]

    foreach port $outputs {
        set_load 0 $port
    }
    set slews [bisect_limits $inputs set_input_transition 0.0 320.0 10]

    foreach port $inputs {
        set_input_transition 0 $port
    }
    set loads [bisect_limits $outputs set_load 0.0 200.0 12]

    set limits {}
    dict for {name value} $slews {
        dict set limits $name [list max_transition [expr {floor($value)}]]
    }
    dict for {name value} $loads {
        dict set limits $name [list max_capacitance [expr {floor($value * 10.0) / 10.0}]]
    }
    return $limits
}

# Writes each limit into its pin group, right after the direction
proc write_pin_limits {lib_text limits header} {
    set count 0
    dict for {name entry} $limits {
        lassign $entry kind value
        set start [string first "pin(\"$name\")" $lib_text]
        if {$start < 0} {
            error "view has no pin $name"
        }
        set direction [string first "direction :" $lib_text $start]
        set line_end [string first "\n" $lib_text $direction]
        if {$direction < 0 || $line_end < 0} {
            error "pin $name has no direction in the view"
        }
        set line [format "\n      %s : %g;" $kind $value]
        set lib_text [string replace $lib_text $line_end $line_end "$line\n"]
        incr count
    }
    set lib_start [string first "\{" $lib_text]
    set lib_text [string replace $lib_text $lib_start $lib_start "\{\n  /* $header */"]
    puts "Pin limits written: $count"
    return $lib_text
}
