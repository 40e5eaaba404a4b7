# ============================================================================
# route_cuts.tcl
# Nets cut on a router worker edge inside a pin
# ============================================================================

# DRT-1231 on u_est.ymax[4]/SE (R33) came from no changed cell: the main
# route had left net7053 with an M2 wire cut without extension at
# x = 179.55 um, a gcell line that bounds the router's workers in its first
# iteration, and 5 nm inside the pin. The worker on the left takes the pin
# from that end, holds none of its access points, and stops. Later
# iterations shift the workers by gcells, so every gcell line counts: a net
# cut so inside one of its own pins is routed again too (4 nets in R33).
proc worker_line_nets {block} {
    set grid [$block getGCellGrid]
    set lines_x {}
    set lines_y {}
    foreach x [$grid getGridX] { dict set lines_x $x 1 }
    foreach y [$grid getGridY] { dict set lines_y $y 1 }
    set found {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        # Segment ends without extension that lie on a gcell line
        set ends {}
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            set x0 [[$path cget -point] getX]
            set y0 [[$path cget -point] getY]
            while {[$itr getNextShape $shape]} {
                set x1 [[$shape cget -point] getX]
                set y1 [[$shape cget -point] getY]
                set s [$shape cget -shape]
                if {![$s isVia] && $y0 == $y1} {
                    foreach x [list $x0 $x1] {
                        if {[dict exists $lines_x $x] && ($x == [$s xMin] || $x == [$s xMax])} {
                            lappend ends $x $y1
                        }
                    }
                } elseif {![$s isVia] && $x0 == $x1} {
                    foreach y [list $y0 $y1] {
                        if {[dict exists $lines_y $y] && ($y == [$s yMin] || $y == [$s yMax])} {
                            lappend ends $x1 $y
                        }
                    }
                }
                set x0 $x1
                set y0 $y1
            }
        }
        if {$ends eq ""} { continue }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach {x y} $ends {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    dict set found [$net getName] [format "%s/%s at (%.3f %.3f)" \
                        [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                }
            }
        }
    }
    return $found
}
