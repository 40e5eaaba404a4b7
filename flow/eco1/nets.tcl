# ============================================================================
# nets.tcl
# Net drivers of the routed top for ECO reuse
# ============================================================================

source flow/common.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]

proc buffer_master {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Root of a net through buffers: the first driver that is no buffer, as
# inst/pin, port:NAME for a port or its port buffer, or none.
proc net_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return port:[$bterm getName]
                }
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {![buffer_master [$inst getMaster]]} {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return none
        }
    }
    return none
}

# ============================================================================
# Driver chains
# ============================================================================
# A line "net NAME" for each signal net, then "driver INST PIN MASTER X Y"
# back through buffers to the first driver that is no buffer, then
# "input PIN ROOT" for that driver's inputs.
set handle [open $::env(NETS_OUT) w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    puts $handle "net [$net getName]"
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $current]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $handle "driver [$inst getName] [[$driver getMTerm] getName] [$master getName] $x $y"
        if {![buffer_master $master] || [$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
                    puts $handle "input [[$iterm getMTerm] getName] [net_root [$iterm getNet]]"
                }
            }
            break
        }
        set current [[$inst findITerm A] getNet]
        if {$current eq "NULL"} {
            break
        }
    }
}
close $handle
puts "nets: written to $::env(NETS_OUT)"
