# ============================================================================
# droute_fix.tcl
# Reroute of the nets that detailed routing left in violation
# ============================================================================

source flow/common.tcl

set report $level_dir/5_2_route.drc.rpt
set handle [open $report]
set text [read $handle]
close $handle

# Nothing to do on a clean route
set names [lsort -unique [regexp -all -inline {net:[^\s,]+} $text]]
if {[string trim $text] eq ""} {
    puts "droute_fix: no router violation"
    exit
}
if {[llength $names] == 0} {
    error "droute_fix: violations in $report name no net"
}

read_level_libs
read_db $level_dir/5_2_route.odb
set_level_layers
set block [ord::get_db_block]

# The router left a few violations that its last rounds did not move.
# Their nets lose their wires and are routed again along their guides,
# with every other wire in place.
set destroyed 0
foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
if {$destroyed == 0} {
    error "droute_fix: no signal wire to reroute among $names"
}
puts "droute_fix: rerouting $destroyed nets: $names"

file rename -force $report $level_dir/5_2_route.first.drc.rpt
detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas]
write_db $level_dir/5_2_route.odb
write_stage_summary 5_2_route [list router_violations $violations antenna_nets $antenna_nets \
    rerouted_nets $destroyed]
if {$violations > 0} {
    puts "detailed routing left $violations violations, see $report"
}
