# Causes of the nets over the wiring ratio limit
#
# Reads the table of scripts/wiring_ratio.tcl together with the placed and routed databases it was
# measured on, the global-route guides and the global router's congestion map, and puts every net
# over the limit into one class: pin access, macro, congestion or other.

source [file join [file dirname [info script]] wiring_nets.tcl]

# Inputs
foreach name {CAUSES_PLACED CAUSES_ROUTED CAUSES_RATIOS CAUSES_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set guide_path [setting CAUSES_GUIDES -]
set map_path [setting CAUSES_MAP $::env(CAUSES_ROUTED)]
set limit [setting CAUSES_LIMIT 1.3]
set short_um [setting CAUSES_SHORT 5.0]
foreach value [list $limit $short_um] {
    if {![string is double -strict $value] || $value <= 0} {
        stop "'$value' is not a positive number"
    }
}

set placed_block [load_block $::env(CAUSES_PLACED)]
set routed_block [load_block $::env(CAUSES_ROUTED)]
if {[$placed_block getName] ne [$routed_block getName]} {
    stop "the placed database holds [$placed_block getName], the routed one [$routed_block getName]"
}
set block $routed_block
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]

# A wire counts as leaving the pins' box when it gets further from it than one row height. Within
# a row the router picks any of the row's tracks, which puts the wire of two pins in one row up to
# half a row off their centres.
set margin [[[lindex [$block getRows] 0] getSite] getHeight]
if {[info exists ::env(CAUSES_MARGIN)] && $::env(CAUSES_MARGIN) ne ""} {
    if {![string is double -strict $::env(CAUSES_MARGIN)] || $::env(CAUSES_MARGIN) < 0} {
        stop "'$::env(CAUSES_MARGIN)' is not a margin in um"
    }
    set margin [expr {round($::env(CAUSES_MARGIN) * $dbu)}]
}

# Ratio table
# The table rounds the ratio to three places, so a row at the limit is taken and measured again
# from the database. Every row must read, and the count over the limit must agree with the summary
# in the ratio log, so that a table cut short is not taken for a design with fewer nets over. A row
# that the ratio could not measure is counted, and it fails the run after the others are classified.
if {[catch {open $::env(CAUSES_RATIOS)} channel]} {
    stop "cannot read $::env(CAUSES_RATIOS)"
}
set lines [split [read -nonewline $channel] "\n"]
close $channel
if {![regexp {^net\s+network\s+pins\s+steiner_um\s+routed_um\s+ratio\s+note\s+routed_nets$} [lindex $lines 0]]} {
    stop "$::env(CAUSES_RATIOS) has no ratio table header"
}
set candidates {}
set unmeasured {}
set number {^[0-9]+(\.[0-9]+)?$}
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name kind pins steiner routed ratio note pieces
    if {[llength $fields] == 8 && $kind in {reduction broadcast} && $ratio eq "-"
        && $note in {unmapped unplaced_pin no_steiner_tree unrouted zero_steiner}} {
        lappend unmeasured "$name ($note)"
        continue
    }
    if {[llength $fields] != 8 || $kind ni {reduction broadcast}
        || ![string is integer -strict $pins]
        || ![regexp $number $steiner] || ![regexp $number $routed] || ![regexp $number $ratio]} {
        stop "line $line_number of the ratio table does not read: $line"
    }
    if {$ratio >= $limit - 0.0005} {
        lappend candidates [list $name $kind $pins $steiner $routed $ratio [split $pieces ,]]
    }
}
set ratio_log $::env(CAUSES_RATIOS).log
if {[catch {open $ratio_log} channel]} {
    stop "cannot read the ratio log $ratio_log"
}
set log_text [read $channel]
close $channel
if {![regexp -line "^nets over $limit: (\[0-9\]+)$" $log_text -> logged]} {
    stop "the ratio log $ratio_log has no count of nets over $limit"
}

# Macros and routing blockages
# A pin of an SRAM sits just inside its outline, so each outline is shrunk by the margin before a
# tree or a box is said to meet it.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$inst getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
            [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend obstacles [list "blockage on [$layer getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc segment_meets {segment box} {
    lassign $segment x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    if {$x0 == $x1 && $y0 == $y1} {
        return 0
    }
    expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

proc obstacle_on_box {box} {
    lassign $box x0 y0 x1 y1
    foreach obstacle $::obstacles {
        lassign $obstacle name bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return $name
        }
    }
    return ""
}

# A tree edge between nodes that differ in x and in y may be drawn as either L, so it meets an
# obstacle only when both L shapes do
proc obstacle_on_edge {x0 y0 x1 y1} {
    set corners [list [list $x1 $y0] [list $x0 $y1]]
    if {$x0 == $x1 || $y0 == $y1} {
        set corners [list [list $x1 $y0]]
    }
    foreach obstacle $::obstacles {
        set box [lrange $obstacle 1 4]
        set blocked 1
        foreach corner $corners {
            lassign $corner cx cy
            set first [list [expr {min($x0, $cx)}] [expr {min($y0, $cy)}] [expr {max($x0, $cx)}] [expr {max($y0, $cy)}]]
            set second [list [expr {min($x1, $cx)}] [expr {min($y1, $cy)}] [expr {max($x1, $cx)}] [expr {max($y1, $cy)}]]
            if {![segment_meets $first $box] && ![segment_meets $second $box]} {
                set blocked 0
                break
            }
        }
        if {$blocked} {
            return [lindex $obstacle 0]
        }
    }
    return ""
}

# Length that pulling each segment's ends into the box would save, the going out and coming back
proc length_outside {segments box} {
    lassign $box bx0 by0 bx1 by1
    set saved 0
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set cx0 [expr {min(max($x0, $bx0), $bx1)}]
        set cy0 [expr {min(max($y0, $by0), $by1)}]
        set cx1 [expr {min(max($x1, $bx0), $bx1)}]
        set cy1 [expr {min(max($y1, $by0), $by1)}]
        incr saved [expr {abs($x1 - $x0) + abs($y1 - $y0) - abs($cx1 - $cx0) - abs($cy1 - $cy0)}]
    }
    return $saved
}

proc reach_out {segments box} {
    lassign $box bx0 by0 bx1 by1
    set reach 0
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            set reach [expr {max($reach, max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1))}]
        }
    }
    return $reach
}

# Congestion map
# The global router keeps its capacity and usage per GCell and layer in the database's GCell grid.
# A database from detailed routing or an ECO carries the map of its last global route, so the run
# names the database the map was read from. The usage includes the blockages and the layer
# adjustments of flow/fastroute.tcl: a GCell over an SRAM is full with no net in it.
if {$map_path eq $::env(CAUSES_ROUTED)} {
    set map_block $block
} else {
    set map_block [load_block $map_path]
}
set grid [$map_block getGCellGrid]
if {$grid eq "NULL"} {
    stop "$map_path has no GCell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

set map_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set capacity 0.0
    for {set ix 0} {$ix < [llength $grid_x]} {incr ix} {
        for {set iy 0} {$iy < [llength $grid_y]} {incr iy} {
            set capacity [expr {$capacity + [$grid getCapacity $layer $ix $iy]}]
        }
    }
    if {$capacity > 0} {
        lappend map_layers $layer
    }
}
if {[llength $map_layers] == 0} {
    stop "the GCell grid of $map_path holds no capacity"
}

# Capacity and usage of each layer in a GCell, and whether one direction has no track left
proc gcell_load {cell} {
    if {[info exists ::gcell_load($cell)]} {
        return $::gcell_load($cell)
    }
    lassign $cell ix iy
    set layers {}
    set room(HORIZONTAL) 0.0
    set room(VERTICAL) 0.0
    foreach layer $::map_layers {
        set capacity [$::grid getCapacity $layer $ix $iy]
        set usage [$::grid getUsage $layer $ix $iy]
        lappend layers [list $capacity $usage]
        set direction [$layer getDirection]
        set room($direction) [expr {$room($direction) + max(0.0, $capacity - $usage)}]
    }
    set full [expr {$room(HORIZONTAL) < 1 || $room(VERTICAL) < 1}]
    set ::gcell_load($cell) [list $layers $full]
    return $::gcell_load($cell)
}

# Usage over capacity, and the share of GCells at capacity, per layer over a set of GCells; then
# the share of GCells with no track left in one direction
proc map_figures {cells} {
    if {[llength $cells] == 0} {
        return {}
    }
    set count [llength $::map_layers]
    set capacity [lrepeat $count 0.0]
    set usage [lrepeat $count 0.0]
    set at_capacity [lrepeat $count 0]
    set full 0
    foreach cell $cells {
        lassign [gcell_load $cell] layers cell_full
        incr full $cell_full
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $layers $index] layer_capacity layer_usage
            lset capacity $index [expr {[lindex $capacity $index] + $layer_capacity}]
            lset usage $index [expr {[lindex $usage $index] + $layer_usage}]
            if {$layer_usage >= $layer_capacity} {
                lset at_capacity $index [expr {[lindex $at_capacity $index] + 1}]
            }
        }
    }
    set figures {}
    for {set index 0} {$index < $count} {incr index} {
        set total [lindex $capacity $index]
        lappend figures [expr {$total > 0 ? [lindex $usage $index] / $total : 1.0}] \
            [expr {[lindex $at_capacity $index] / double([llength $cells])}]
    }
    lappend figures [expr {$full / double([llength $cells])}]
    return $figures
}

proc gcell_index {coordinate lines} {
    set index [expr {int($coordinate / $::gcell)}]
    return [expr {max(0, min($index, [llength $lines] - 1))}]
}

proc box_cells {box} {
    lassign $box x0 y0 x1 y1
    set cells {}
    for {set ix [gcell_index $x0 $::grid_x]} {$ix <= [gcell_index $x1 $::grid_x]} {incr ix} {
        for {set iy [gcell_index $y0 $::grid_y]} {$iy <= [gcell_index $y1 $::grid_y]} {incr iy} {
            lappend cells [list $ix $iy]
        }
    }
    return $cells
}

# Global-route guides of the candidate nets
# Each guide counts from the centre of its first GCell to the centre of its last, as the global
# router measures it. Nets that repair made after global routing have none. The guides are read for
# the routed nets of each row.
array set guides {}
if {$guide_path ne "-"} {
    foreach row $candidates {
        foreach piece [lindex $row 6] {
            set wanted($piece) 1
        }
    }
    if {[catch {open $guide_path} channel]} {
        stop "cannot read $guide_path"
    }
    set name ""
    set inside 0
    set line_number 0
    set guide_nets 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {$line eq "("} {
            if {$inside || $name eq ""} {
                stop "line $line_number of $guide_path does not read"
            }
            set inside 1
        } elseif {$line eq ")"} {
            if {!$inside} {
                stop "line $line_number of $guide_path does not read"
            }
            set inside 0
            set name ""
            incr guide_nets
        } elseif {$inside} {
            if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
                stop "line $line_number of $guide_path does not read: $line"
            }
            if {[info exists wanted($name)]} {
                lappend guides($name) [list $x0 $y0 $x1 $y1 $layer]
            }
        } else {
            set name $line
        }
    }
    close $channel
    if {$inside || $guide_nets == 0} {
        stop "$guide_path ends inside a net or holds none"
    }
}
proc guide_segments {rects} {
    set half [expr {$::gcell / 2}]
    set segments {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1 layer
        if {$x1 - $x0 >= $y1 - $y0} {
            set y [expr {($y0 + $y1) / 2}]
            lappend segments [list $layer [expr {$x0 + $half}] $y [expr {$x1 - $half}] $y]
        } else {
            set x [expr {($x0 + $x1) / 2}]
            lappend segments [list $layer $x [expr {$y0 + $half}] $x [expr {$y1 - $half}]]
        }
    }
    return $segments
}

# Nets over the limit
set classes {pin_access macro congestion other}
array set guide_count {used 0 stale 0 none 0}
set results {}
set faults {}
foreach class $classes {
    set class_box($class) {}
    set class_path($class) {}
}
foreach row $candidates {
    lassign $row name kind pins steiner_um routed_um ratio piece_names
    set net [$placed_block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "$name is missing in the placed database"
        continue
    }
    if {[placed_group $net] ne $net} {
        lappend faults "$name is not the first net of its group at placement"
        continue
    }
    if {[catch {map_group $net} mapping]} {
        lappend faults "$name: $mapping"
        continue
    }
    lassign $mapping placed_pins pieces
    if {[catch {placed_points $placed_pins} points]} {
        lappend faults "$name: $points"
        continue
    }
    if {[catch {steiner_tree $points} tree]} {
        lappend faults "$name: $tree"
        continue
    }
    lassign $tree steiner edges
    if {[lmap piece $pieces {$piece getName}] ne $piece_names} {
        lappend faults "$name: table routed nets [join $piece_names ,], database [join [lmap piece $pieces {$piece getName}] ,]"
        continue
    }
    set segments {}
    set vias 0
    set bare {}
    foreach piece $pieces {
        set wire [$piece getWire]
        if {$wire eq "NULL"} {
            lappend bare [$piece getName]
            continue
        }
        lassign [wire_segments $wire] piece_segments piece_vias
        lappend segments {*}$piece_segments
        incr vias $piece_vias
    }
    if {[llength $bare] || [llength $segments] == 0} {
        lappend faults "$name has no routing[expr {[llength $bare] ? " on [join $bare {, }]" : ""}]"
        continue
    }
    set length [segments_length $segments]

    # Both lengths must be the table's, or the table belongs to other databases
    if {abs($steiner / double($dbu) - $steiner_um) > 0.006 || abs($length / double($dbu) - $routed_um) > 0.006} {
        lappend faults [format "%s: table %s and %s um, databases %.2f and %.2f um" $name $steiner_um $routed_um \
            [expr {$steiner / double($dbu)}] [expr {$length / double($dbu)}]]
        continue
    }
    if {$length <= $limit * $steiner} {
        continue
    }

    # Pins' box and the GCells under it
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set cells [box_cells $box]
    set cell_box [list [expr {[lindex $cells 0 0] * $gcell}] [expr {[lindex $cells 0 1] * $gcell}] \
        [expr {([lindex $cells end 0] + 1) * $gcell}] [expr {([lindex $cells end 1] + 1) * $gcell}]]

    # Wire against the box
    set outside [length_outside $segments $box]
    set reach [reach_out $segments $box]
    set wrong_way 0
    array unset path
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        if {($horizontal && $x0 == $x1) || (!$horizontal && $y0 == $y1)} {
            incr wrong_way [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        foreach cell [box_cells [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]] {
            set path($cell) 1
        }
    }
    foreach cell $cells {
        unset -nocomplain path($cell)
    }

    # Guides against the GCells of the box
    # A net that an ECO re-routed with other pins keeps its name and the guide of its old
    # connection, so a guide that misses one of the pins is left out. Each routed net's guide is
    # held against that net's own pins in the routed database. The router may put a pin in the
    # GCell next to its centre when the pin's shape crosses a GCell edge, hence the margin.
    set guide_length -
    set guide_outside -
    set guide_state used
    set guide_rects {}
    foreach piece $pieces {
        set piece_name [$piece getName]
        if {![info exists guides($piece_name)]} {
            set guide_state none
            break
        }
        if {[catch {pin_points $piece} piece_points]} {
            set guide_state stale
            break
        }
        foreach point $piece_points {
            lassign $point x y
            set covered 0
            foreach rect $guides($piece_name) {
                lassign $rect x0 y0 x1 y1
                if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set guide_state stale
                break
            }
        }
        if {$guide_state ne "used"} {
            break
        }
        lappend guide_rects {*}$guides($piece_name)
    }
    incr guide_count($guide_state)
    if {$guide_state eq "used"} {
        set guide [guide_segments $guide_rects]
        set guide_length [segments_length $guide]
        set guide_outside [length_outside $guide $cell_box]
    }

    # Class
    set tree_obstacle ""
    foreach edge $edges {
        set tree_obstacle [obstacle_on_edge {*}$edge]
        if {$tree_obstacle ne ""} {
            break
        }
    }
    set box_obstacle [obstacle_on_box $box]
    set leaves [expr {$reach > $margin}]
    set guide_leaves [expr {$guide_outside ne "-" && $guide_outside > $gcell}]
    if {$steiner < $short_um * $dbu} {
        set class pin_access
    } elseif {$tree_obstacle ne "" || ($box_obstacle ne "" && $leaves)} {
        set class macro
    } elseif {$leaves || $guide_leaves} {
        set class congestion
    } else {
        set class other
    }
    set obstacle [lsearch -inline -not -exact [list $tree_obstacle $box_obstacle -] ""]

    set box_figures [map_figures $cells]
    set path_figures [map_figures [array names path]]
    lappend class_box($class) {*}$cells
    lappend class_path($class) {*}[array names path]
    set um [expr {1.0 / $dbu}]
    lappend results [list $name $kind $pins $steiner_um $routed_um [format %.3f [expr {double($length) / $steiner}]] $class \
        [expr {($length - $steiner) * $um}] [expr {($length - $limit * $steiner) * $um}] [expr {$outside * $um}] \
        [expr {$reach * $um}] $leaves \
        [expr {$guide_length eq "-" ? "-" : $guide_length * $um}] [expr {$guide_outside eq "-" ? "-" : $guide_outside * $um}] \
        $guide_leaves $vias [expr {$wrong_way * $um}] [lindex $box_figures end] \
        [expr {[llength $path_figures] ? [lindex $path_figures end] : "-"}] [string map {" " _} $obstacle] \
        [join $piece_names ,]]
}
if {[llength $faults] == 0 && [llength $results] != $logged} {
    stop "the table holds [llength $results] nets over $limit, its log $logged"
}

# Per-net table, by class and then by excess
if {[catch {open $::env(CAUSES_TABLE) w} table]} {
    stop "cannot write $::env(CAUSES_TABLE): $table"
}
set row_format "%-60s %-10s %5s %9s %9s %7s %-10s %9s %9s %10s %8s %6s %9s %12s %11s %5s %9s %8s %9s %-24s %s"
puts $table [format $row_format net network pins steiner_um routed_um ratio class excess_um over_um outside_um reach_um leaves \
    guide_um guide_out_um guide_leaves vias wrong_um box_full path_full obstacle routed_nets]
proc number {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.2f $value]
}
set sorted {}
foreach class $classes {
    set members [lsort -real -decreasing -index 7 [lsearch -all -inline -exact -index 6 $results $class]]
    dict set sorted $class $members
    foreach result $members {
        lassign $result name kind pins steiner_um routed_um ratio class excess over outside reach leaves guide_length \
            guide_outside guide_leaves vias wrong_way box_full path_full obstacle routed_nets
        puts $table [format $row_format $name $kind $pins $steiner_um $routed_um $ratio $class [number $excess] \
            [number $over] [number $outside] [number $reach] $leaves [number $guide_length] [number $guide_outside] $guide_leaves \
            $vias [number $wrong_way] [number $box_full] [number $path_full] $obstacle $routed_nets]
    }
}
close $table

# Summary
puts "database: $::env(CAUSES_ROUTED) (routed)"
puts "placed database: $::env(CAUSES_PLACED)"
puts "ratio table: $::env(CAUSES_RATIOS)"
puts "guides: $guide_path"
puts "congestion map: $map_path"
puts "table: $::env(CAUSES_TABLE)"
puts [format "limit %s, short under %s um, margin %.2f um, GCell %.2f um, macros and routing blockages %d" \
    $limit $short_um [expr {$margin / double($dbu)}] [expr {$gcell / double($dbu)}] [llength $obstacles]]
puts "nets over $limit: $logged in the ratio log, [llength $results] classified"
puts "guides: $guide_count(used) nets, $guide_count(stale) missing a pin of the net (left out), $guide_count(none) without"
puts ""
puts [format "%-11s %5s %9s %9s %10s %9s %10s %10s %10s %6s %6s %10s %10s %10s %6s" class nets reduction broadcast excess_um \
    over_um outside_um inside_um wrong_um leave guided routed_um guide_um guide_out g_leave]
set total_excess 0.0
foreach class $classes {
    set count 0
    set network(reduction) 0
    set network(broadcast) 0
    foreach name {excess over outside wrong leave guided routed guide guide_out guide_leave} {
        set sum($name) 0.0
    }
    foreach result [dict get $sorted $class] {
        lassign $result name kind pins steiner_um routed_um ratio class excess over outside reach leaves guide_length \
            guide_outside guide_leaves vias wrong_way
        incr count
        incr network($kind)
        set sum(excess) [expr {$sum(excess) + $excess}]
        set sum(over) [expr {$sum(over) + $over}]
        set sum(outside) [expr {$sum(outside) + $outside}]
        set sum(wrong) [expr {$sum(wrong) + $wrong_way}]
        set sum(leave) [expr {$sum(leave) + $leaves}]
        if {$guide_length ne "-"} {
            set sum(guided) [expr {$sum(guided) + 1}]
            set sum(routed) [expr {$sum(routed) + $routed_um}]
            set sum(guide) [expr {$sum(guide) + $guide_length}]
            set sum(guide_out) [expr {$sum(guide_out) + $guide_outside}]
            set sum(guide_leave) [expr {$sum(guide_leave) + $guide_leaves}]
        }
    }
    set total_excess [expr {$total_excess + $sum(excess)}]
    puts [format "%-11s %5d %9d %9d %10.1f %9.1f %10.1f %10.1f %10.1f %6d %6d %10.1f %10.1f %10.1f %6d" $class $count \
        $network(reduction) $network(broadcast) $sum(excess) \
        $sum(over) $sum(outside) [expr {$sum(excess) - $sum(outside)}] $sum(wrong) [expr {int($sum(leave))}] [expr {int($sum(guided))}] \
        $sum(routed) $sum(guide) $sum(guide_out) [expr {int($sum(guide_leave))}]]
}
puts [format "total excess %.1f um" $total_excess]

# Congestion map under the boxes of each class and along the wires outside them
puts ""
set heading [format "%-18s %6s" GCells count]
foreach layer $map_layers {
    append heading [format " %13s" [$layer getName]]
}
puts "$heading   full (use and share at capacity per layer, share with a direction full)"
set all_cells {}
for {set ix 0} {$ix < [llength $grid_x]} {incr ix} {
    for {set iy 0} {$iy < [llength $grid_y]} {incr iy} {
        lappend all_cells [list $ix $iy]
    }
}
proc map_line {label cells} {
    set cells [lsort -unique $cells]
    set line [format "%-18s %6d" $label [llength $cells]]
    if {[llength $cells] == 0} {
        return $line
    }
    set figures [map_figures $cells]
    foreach {use share} [lrange $figures 0 end-1] {
        append line [format "   %4.2f %5.1f%%" $use [expr {100.0 * $share}]]
    }
    append line [format " %5.1f%%" [expr {100.0 * [lindex $figures end]}]]
    return $line
}
puts [map_line chip $all_cells]
foreach class $classes {
    puts [map_line "$class box" $class_box($class)]
    puts [map_line "$class path" $class_path($class)]
}

foreach class $classes {
    puts ""
    puts "$class, largest excess:"
    foreach result [lrange [dict get $sorted $class] 0 2] {
        lassign $result name kind pins steiner_um routed_um ratio class excess over outside reach leaves guide_length \
            guide_outside guide_leaves vias wrong_way box_full path_full obstacle
        puts [format "  %s, %d pins, %s to %s um (%s), outside %.2f um, reach %.2f um, guide %s um (%s outside), %s" \
            $name $pins $steiner_um $routed_um $ratio $outside $reach [number $guide_length] [number $guide_outside] $obstacle]
    }
}

foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
}
if {[llength $faults] > 20} {
    puts "fault: [expr {[llength $faults] - 20}] more"
}
foreach row [lrange $unmeasured 0 19] {
    puts "not measured by the ratio: $row"
}
if {[llength $unmeasured] > 20} {
    puts "not measured by the ratio: [expr {[llength $unmeasured] - 20}] more"
}
if {[llength $faults] || [llength $unmeasured]} {
    puts "nets not classified: [llength $faults], nets the ratio could not measure: [llength $unmeasured]"
    puts FAIL
    exit 1
}
puts PASS
exit 0
