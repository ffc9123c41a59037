# Tie cells shared by up to eight loads
#
# Every flop without a reset has its RESET_B tied high, and the stock fanout repair gives each
# such pin a tie cell of its own (7,281 on the second pass, 1.5 points of starting utilization).
# We let one tie cell drive up to TIE_FANOUT loads instead: in name order at the floorplan,
# where register bits of one bus stand together, and by location once the cells are placed.
# A tie net that reaches a port keeps its tie cell and its port and gives up its other loads.

set ::tie_masters {sg13g2_tiehi sg13g2_tielo}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Groups of at most size loads, split at a median along the longer side of their bounding box
proc split_by_location {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set points {}
    foreach load $loads {
        set box [[$load getInst] getBBox]
        lappend points [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]

    # The first half gets a whole number of groups, so that only one group in all is short
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    set first [expr {$size * ($groups / 2)}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [split_by_location [lrange $sorted $first end] $size]]
}

proc share_ties {block mode} {
    set size $::env(TIE_FANOUT)
    set total 0
    foreach master_name $::tie_masters {
        set master [[ord::get_db] findMaster $master_name]

        # Every input load of this master's tie nets; ties without a port are free for reuse
        set loads {}
        set free {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} {
                continue
            }
            set net [[tie_output $inst] getNet]
            if {$net eq "NULL"} {
                lappend free $inst
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength [$net getBTerms]] == 0} {
                lappend free $inst
            }
        }
        foreach load $loads {
            $load disconnect
        }

        if {$mode eq "name"} {
            set keyed [lmap load $loads {list [[$load getInst] getName]/[[$load getMTerm] getName] $load}]
            set ordered [lmap pair [lsort -dictionary -index 0 $keyed] {lindex $pair 1}]
            set groups {}
            for {set index 0} {$index < [llength $ordered]} {incr index $size} {
                lappend groups [lrange $ordered $index [expr {$index + $size - 1}]]
            }
        } else {
            set groups [split_by_location $loads $size]
        }

        # One tie cell a group, reused where one is free
        set count 0
        foreach group $groups {
            if {[llength $free] > 0} {
                set tie [lindex $free 0]
                set free [lrange $free 1 end]
            } else {
                set name "tie_share_${master_name}_$count"
                while {[$block findInst $name] ne "NULL"} {
                    append name _
                }
                set tie [odb::dbInst_create $block $master $name]
            }
            set output [tie_output $tie]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set name "tie_share_net_${master_name}_$count"
                while {[$block findNet $name] ne "NULL"} {
                    append name _
                }
                set net [odb::dbNet_create $block $name]
                $output connect $net
            }
            foreach load $group {
                $load connect $net
            }
            if {$mode eq "location"} {
                set x 0
                set y 0
                foreach load $group {
                    set box [[$load getInst] getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
                $tie setPlacementStatus PLACED
            }
            incr count
        }

        # Ties left over
        foreach tie $free {
            set net [[tie_output $tie] getNet]
            odb::dbInst_destroy $tie
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        utl::info FLW 931 "$master_name: [llength $loads] loads on $count shared tie cells (by $mode)"
        incr total $count
    }
    return $total
}
