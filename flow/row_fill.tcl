# Row filling that sees every placed cell, fillers and decaps included
#
# The flow's filler_placement ignores fillers that are already placed and stops where a gap
# cannot be filled exactly, so the route and ECO stages use this instead.

# Cells of the given masters in every free stretch of every row, widest first; a stretch
# narrower than the narrowest master stays free. Returns the number of cells placed.
proc fill_rows {block names prefix} {
    set db [ord::get_db]
    set masters {}
    foreach name $names {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "fill_rows: cell $name is missing"
        }
        lappend masters $master
    }
    set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
    # Rows by their lower edge; macros split a row height into several segments
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        set span [list [$box xMin] [$box xMax]]
        if {[dict exists $rows [$box yMin]] && [$box yMax] <= [lindex [dict get $rows [$box yMin]] 0 2]} {
            dict lappend used [$box yMin] $span
            continue
        }

        # Macros and anything taller than a row block every row they cross
        dict for {y segments} $rows {
            if {$y < [$box yMax] && [lindex $segments 0 2] > [$box yMin]} {
                dict lappend used $y $span
            }
        }
    }

    set count 0
    dict for {y segments} $rows {
        set spans {}
        if {[dict exists $used $y]} {
            set spans [lsort -integer -index 0 [dict get $used $y]]
        }
        foreach segment $segments {
            lassign $segment x_lo x_hi y_hi orient site
            set cursor $x_lo
            foreach span [concat $spans [list [list $x_hi $x_hi]]] {
                lassign $span lo hi
                if {$hi <= $cursor} {
                    continue
                }
                set lo [expr {min($lo, $x_hi)}]
                while {$lo - $cursor >= $site} {
                    set placed 0
                    foreach master $masters {
                        if {[$master getWidth] <= $lo - $cursor} {
                            set inst [odb::dbInst_create $block $master "${prefix}_$count"]
                            $inst setOrient $orient
                            $inst setLocation $cursor $y
                            $inst setPlacementStatus PLACED
                            incr cursor [$master getWidth]
                            incr count
                            set placed 1
                            break
                        }
                    }
                    if {!$placed} {
                        break
                    }
                }
                set cursor [expr {max($cursor, $hi)}]
                if {$cursor >= $x_hi} {
                    break
                }
            }
        }
    }
    return $count
}
