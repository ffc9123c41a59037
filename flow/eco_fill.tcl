# Filler cells in every free site of every row segment, on the ECO's routed database
#
# A guard for the finishing steps: the kit's deck reports one- and two-site gaps as NWell and
# pSD spacing (NW.b, pSD.b). On the second full pass the row fill kept one segment per row
# height and left 2,360 such markers. This step fills whatever is still free, in place in
# 5_route.odb, and then fails if any free stretch of one site or more is left.
#
# ECO_GAP_CHECK_ONLY=1 counts the gaps without filling and writes nothing (the check's fault
# run, on a database that has gaps).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Free stretches of at least one site: a list of {row x_lo x_hi}, in database units
proc free_stretches {block} {
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax]]
    }
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        if {[dict exists $segments $y] && [$box yMax] <= [lindex [dict get $segments $y] 0 3]} {
            dict lappend used $y [list [$box xMin] [$box xMax]]
            continue
        }
        # Macros and anything taller than a row block every row that they cross
        dict for {y list} $segments {
            set y_hi [lindex $list 0 3]
            if {$y < [$box yMax] && $y_hi > [$box yMin]} {
                dict lappend used $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set stretches {}
    dict for {y list} $segments {
        set spans {}
        if {[dict exists $used $y]} {
            set spans [lsort -integer -index 0 [dict get $used $y]]
        }
        foreach segment $list {
            lassign $segment row x_lo x_hi
            set site [[$row getSite] getWidth]
            set cursor $x_lo
            foreach span [concat $spans [list [list $x_hi $x_hi]]] {
                lassign $span lo hi
                if {$hi <= $cursor} {
                    continue
                }
                set lo [expr {min($lo, $x_hi)}]
                if {$lo - $cursor >= $site} {
                    lappend stretches [list $row $cursor $lo]
                }
                set cursor [expr {max($cursor, $hi)}]
                if {$cursor >= $x_hi} {
                    break
                }
            }
        }
    }
    return $stretches
}

set stretches [free_stretches $block]
set sites 0
foreach stretch $stretches {
    lassign $stretch row lo hi
    incr sites [expr {($hi - $lo) / [[$row getSite] getWidth]}]
}
puts "ECO gap fill: [llength $stretches] free stretches of one site or more, $sites sites"

if {[info exists ::env(ECO_GAP_CHECK_ONLY)] && $::env(ECO_GAP_CHECK_ONLY)} {
    if {[llength $stretches] > 0} {
        error "ECO gap check: [llength $stretches] free stretches left"
    }
    puts "ECO gap check: no free stretch left"
} else {
    set db [ord::get_db]
    set masters {}
    foreach name $::env(ECO_FILL_CELLS) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "ECO gap fill: cell $name is missing"
        }
        lappend masters $master
    }
    set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
    set count 0
    foreach stretch $stretches {
        lassign $stretch row cursor hi
        set y [[$row getBBox] yMin]
        while {$cursor < $hi} {
            set placed 0
            foreach master $masters {
                if {[$master getWidth] <= $hi - $cursor} {
                    set inst [odb::dbInst_create $block $master "ECO_GAP_FILLER_$count"]
                    $inst setOrient [$row getOrient]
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
    }
    puts "ECO gap fill: $count filler cells placed"

    set left [llength [free_stretches $block]]
    if {$left > 0} {
        error "ECO gap fill: $left free stretches of one site or more left"
    }
    check_placement -verbose
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    puts "ECO gap fill written: $::env(RESULTS_DIR)/5_route.odb"
}
