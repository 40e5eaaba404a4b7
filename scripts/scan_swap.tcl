# ============================================================================
# scan_swap.tcl
# Replace plain flops by SDFHx1 scan flops in the database
# ============================================================================

# The stock scan replacement fails on ASAP7, and odb refuses swapMaster
# between masters with different pin counts, so each flop is rebuilt under
# its own name with the same connections. SE and SI both go to the scan_en
# net, which case analysis holds constant in every mode until the chains
# are stitched.
#
# Expects scan_keep (patterns of flops left plain, matched against names
# without escapes) and scan_report (file for the kept list).

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

set swapped {}
set kept    {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]

    set keep 0
    foreach pattern $scan_keep {
        if {[string match $pattern $plain_name]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend kept $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set scan_inst   [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect $scan_en_net
    $scan_inst setDoNotTouch $dont_touch
    lappend swapped $name
}

set handle [open $scan_report w]
puts $handle [format "%-12s %d" swapped [llength $swapped]]
puts $handle [format "%-12s %d" kept [llength $kept]]
foreach name [lsort $kept] {
    puts $handle "kept         $name"
}
close $handle
puts "scan_swap: [llength $swapped] flops swapped to SDFHx1, [llength $kept] kept"
