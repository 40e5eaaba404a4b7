# ============================================================================
# chains.tcl
# Top scan chains traced in the database
# ============================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A chain is traced back from its scan_out port through buffers, flops
# and lockup latches to the lane pin where it enters the top. Returns the
# lane pin, the flops from first to last and the latch count.
proc trace_chain {block chain} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "trace_chain: no net at scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    set flops {}
    set latches 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "trace_chain: chain $chain meets net [$net getName] without a driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [list [$inst getName]/[[$driver getMTerm] getName] $flops $latches]
        }
        set name [$master getName]
        if {[string match SDFH* $name]} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $name]} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB)} $name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "trace_chain: chain $chain meets [$inst getName] ($name)"
        }
        if {$net eq "NULL"} {
            error "trace_chain: chain $chain is open at [$inst getName]"
        }
    }
}

proc read_chain_report {file} {
    set handle [open $file]
    set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
    close $handle
    set chains {}
    # Fields are split by hand: a list read would drop the escapes in the
    # flop names.
    foreach line $lines {
        lassign [regexp -all -inline {\S+} $line] chain flops latches first last
        dict set chains $chain [list $flops $latches $first $last]
    }
    return $chains
}

proc write_chain_report {block file} {
    set handle [open $file w]
    puts $handle [format "%-8s %-8s %-8s %-8s %s" chain flops latches first last]
    for {set chain 0} {$chain < 16} {incr chain} {
        lassign [trace_chain $block $chain] first flops latches
        puts $handle [format "%-8d %-8d %-8d %-8s %s" $chain [llength $flops] $latches \
            $first [[lindex $flops end] getName]]
    }
    close $handle
}
