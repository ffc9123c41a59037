# Causes of the nets over the wiring ratio limit
#
# Reads the table of scripts/wiring_ratio.tcl together with the database it was measured on, the
# global-route guides and the global router's congestion map, and puts every net over the limit
# into one class: pin access, macro, congestion or other.

proc stop {message} {
    puts "error: $message"
    puts FAIL
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs
foreach name {CAUSES_ROUTED CAUSES_RATIOS CAUSES_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set guide_path [setting CAUSES_GUIDES -]
set map_path [setting CAUSES_MAP $::env(CAUSES_ROUTED)]
set limit [setting CAUSES_LIMIT 1.3]
set short_um [setting CAUSES_SHORT 5.0]
set margin_um [setting CAUSES_MARGIN 2.0]
foreach value [list $limit $short_um $margin_um] {
    if {![string is double -strict $value] || $value < 0} {
        stop "'$value' is not a number of zero or more"
    }
}

proc load_block {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        stop "cannot load $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        stop "$path holds no design"
    }
    return [$chip getBlock]
}

set block [load_block $::env(CAUSES_ROUTED)]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($margin_um * $dbu)}]

# Ratio table
# Every row must read, and the count over the limit must agree with the summary in the ratio log,
# so that a table cut short is not taken for a design with fewer nets over.
if {[catch {open $::env(CAUSES_RATIOS)} channel]} {
    stop "cannot read $::env(CAUSES_RATIOS)"
}
set lines [split [read -nonewline $channel] "\n"]
close $channel
if {![regexp {^net\s+network\s+pins\s+steiner_um\s+routed_um\s+ratio\s+note} [lindex $lines 0]]} {
    stop "$::env(CAUSES_RATIOS) has no ratio table header"
}
set over {}
set number {^[0-9]+(\.[0-9]+)?$}
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name kind pins steiner routed ratio note
    if {[llength $fields] < 6 || [llength $fields] > 7 || $kind ni {reduction broadcast}
        || ![string is integer -strict $pins]
        || ![regexp $number $steiner] || ![regexp $number $routed] || ![regexp $number $ratio]} {
        stop "line $line_number of the ratio table does not read: $line"
    }
    if {$ratio > $limit} {
        lappend over [list $name $kind $pins $steiner $routed $ratio]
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
if {$logged != [llength $over]} {
    stop "the table holds [llength $over] nets over $limit, its log $logged"
}

# Macros and routing blockages
# A pin of an SRAM sits just inside its outline, so each outline is shrunk by the margin before a
# tree or a bounding box is said to meet it.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$inst getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
            [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
}
set blockage_count 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
        continue
    }
    incr blockage_count
    lappend obstacles [list "blockage_[[$box getTechLayer] getName]_$blockage_count" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc obstacle_on_box {box} {
    foreach obstacle $::obstacles {
        if {[overlaps $box [lrange $obstacle 1 4]]} {
            return [lindex $obstacle 0]
        }
    }
    return ""
}

# An edge between two tree nodes that differ in x and y may be drawn as either L, so it meets an
# obstacle only when both L shapes do.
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

proc segment_meets {segment box} {
    lassign $segment x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    if {$x0 == $x1 && $y0 == $y1} {
        return 0
    }
    expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0
          || ($x0 == $x1 && $x0 > $bx0 && $x0 < $bx1 && $y0 < $by1 && $y1 > $by0)
          || ($y0 == $y1 && $y0 > $by0 && $y0 < $by1 && $x0 < $bx1 && $x1 > $bx0)}
}

# Pins and Steiner tree, as scripts/wiring_ratio.tcl takes them
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} {
            error "instance [$inst getName] is not placed"
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$inst getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend points [list $x $y [$iterm isOutputSignal]]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {!$ok} {
            error "port [$bterm getName] has no pin"
        }
        lappend points [list $x $y [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    return $points
}

proc steiner_tree {points} {
    set xs {}
    set ys {}
    set driver 0
    foreach point $points {
        lassign $point x y drives
        if {$drives} {
            set driver [llength $xs]
        }
        lappend xs $x
        lappend ys $y
    }
    utl::redirectStringBegin
    set failed [catch {stt::report_stt_tree $xs $ys $driver 0.0}]
    set text [utl::redirectStringEnd]
    if {$failed || ![regexp {Wire length = (\d+)} $text -> length]} {
        error "no Steiner tree"
    }
    set nodes {}
    foreach {-> index x y neighbor} [regexp -all -inline -line {^(\d+) \((-?\d+) (-?\d+)\) neighbor (\d+)} $text] {
        dict set nodes $index [list $x $y $neighbor]
    }
    set edges {}
    dict for {index node} $nodes {
        lassign $node x y neighbor
        lassign [dict get $nodes $neighbor] nx ny
        if {$neighbor != $index} {
            lappend edges [list $x $y $nx $ny]
        }
    }
    return [list $length $edges]
}

# Wire segments with their layers
# The path arithmetic follows scripts/wiring_ratio.tcl, so that both scripts find the same length.
set decoder [odb::dbWireDecoder]

proc wire_segments {wire} {
    set decoder $::decoder
    $decoder begin $wire
    set segments {}
    set vias 0
    set previous ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set previous [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            incr vias
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $point ne $previous} {
                lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$point]
            }
            set previous $point
        }
    }
    return [list $segments $vias]
}

# Length of an axis-parallel segment inside a box
proc length_inside {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1} {
        if {$y0 < $by0 || $y0 > $by1} {
            return 0
        }
        return [expr {max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
    }
    if {$x0 < $bx0 || $x0 > $bx1} {
        return 0
    }
    return [expr {max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
}

proc distance_out {x y box} {
    lassign $box bx0 by0 bx1 by1
    expr {max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1)}
}

# Congestion map
# The global router keeps its capacity and usage per GCell and layer in the database's GCell grid.
# A database from detailed routing or an ECO carries the map of its last global route, which may
# be an older one, so the run names the database it reads the map from.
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
    if {[$layer getType] eq "ROUTING"} {
        lappend map_layers $layer
    }
}

# A GCell counts as full when the layers of one direction have no track left between them. The
# router's usage includes the blockages and the layer adjustments of flow/fastroute.tcl, so a GCell
# over an SRAM is full with no net in it.
proc gcell_load {ix iy} {
    if {[info exists ::gcell_load($ix,$iy)]} {
        return $::gcell_load($ix,$iy)
    }
    set usage 0.0
    set capacity 0.0
    set room(HORIZONTAL) 0.0
    set room(VERTICAL) 0.0
    foreach layer $::map_layers {
        set layer_capacity [$::grid getCapacity $layer $ix $iy]
        set layer_usage [$::grid getUsage $layer $ix $iy]
        if {$layer_capacity <= 0} {
            continue
        }
        set usage [expr {$usage + $layer_usage}]
        set capacity [expr {$capacity + $layer_capacity}]
        set direction [$layer getDirection]
        set room($direction) [expr {$room($direction) + max(0.0, $layer_capacity - $layer_usage)}]
    }
    set full [expr {$capacity > 0 && ($room(HORIZONTAL) < 1 || $room(VERTICAL) < 1)}]
    set ::gcell_load($ix,$iy) [list $usage $capacity $full]
    return $::gcell_load($ix,$iy)
}

# Usage over capacity, and the share of GCells with a layer at capacity, over a set of GCells
proc map_figures {cells} {
    if {[llength $cells] == 0} {
        return [list - -]
    }
    set usage 0.0
    set capacity 0.0
    set full 0
    foreach cell $cells {
        lassign [gcell_load {*}$cell] cell_usage cell_capacity cell_full
        set usage [expr {$usage + $cell_usage}]
        set capacity [expr {$capacity + $cell_capacity}]
        incr full $cell_full
    }
    set use [expr {$capacity > 0 ? $usage / $capacity : 1.0}]
    return [list [format %.2f $use] [format %.2f [expr {$full / double([llength $cells])}]]]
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

set chip_usage 0.0
set chip_capacity 0.0
set chip_full 0
foreach layer $map_layers {
    set layer_usage([$layer getName]) 0.0
    set layer_capacity([$layer getName]) 0.0
}
for {set ix 0} {$ix < [llength $grid_x]} {incr ix} {
    for {set iy 0} {$iy < [llength $grid_y]} {incr iy} {
        lassign [gcell_load $ix $iy] usage capacity full
        set chip_usage [expr {$chip_usage + $usage}]
        set chip_capacity [expr {$chip_capacity + $capacity}]
        incr chip_full $full
        foreach layer $map_layers {
            set name [$layer getName]
            set layer_usage($name) [expr {$layer_usage($name) + [$grid getUsage $layer $ix $iy]}]
            set layer_capacity($name) [expr {$layer_capacity($name) + [$grid getCapacity $layer $ix $iy]}]
        }
    }
}
if {$chip_capacity <= 0} {
    stop "the GCell grid of $map_path holds no capacity"
}

# Global-route guides of the nets over the limit
# Each guide counts from the centre of its first GCell to the centre of its last, the length that
# the global router reports. Nets that repair made after global routing have none.
array set guides {}
if {$guide_path ne "-"} {
    foreach row $over {
        set wanted([lindex $row 0]) 1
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
    set segments {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1 layer
        set half [expr {$::gcell / 2}]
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
set results {}
set faults {}
foreach row $over {
    lassign $row name kind pins steiner_um routed_um ratio
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "$name is missing in the database"
        continue
    }
    if {[catch {steiner_tree [pin_points $net]} tree]} {
        lappend faults "$name: $tree"
        continue
    }
    set points [pin_points $net]
    lassign $tree steiner edges
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend faults "$name has no routing"
        continue
    }
    lassign [wire_segments $wire] segments vias
    if {[llength $segments] == 0} {
        lappend faults "$name has no routing"
        continue
    }

    # Pins' bounding box and the GCells it covers
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set cells [box_cells $box]
    set snapped [list [expr {[lindex $cells 0 0] * $gcell}] [expr {[lindex $cells 0 1] * $gcell}] \
        [expr {([lindex $cells end 0] + 1) * $gcell}] [expr {([lindex $cells end 1] + 1) * $gcell}]]

    # Routed wire against the box
    set length 0
    set outside 0
    set reach 0
    set wrong_way 0
    array unset path_cells
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set segment_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        incr length $segment_length
        set segment_outside [expr {$segment_length - [length_inside $x0 $y0 $x1 $y1 $box]}]
        incr outside $segment_outside
        set reach [expr {max($reach, [distance_out $x0 $y0 $box], [distance_out $x1 $y1 $box])}]
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        if {($horizontal && $x0 == $x1) || (!$horizontal && $y0 == $y1)} {
            incr wrong_way $segment_length
        }
        if {$segment_outside > 0} {
            foreach cell [box_cells [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]] {
                if {[lsearch -exact $cells $cell] < 0} {
                    set path_cells($cell) 1
                }
            }
        }
    }

    # Both lengths must be the ones in the table, or the table belongs to another database
    if {abs($steiner / double($dbu) - $steiner_um) > 0.006 || abs($length / double($dbu) - $routed_um) > 0.006} {
        lappend faults [format "%s: table %s and %s um, database %.2f and %.2f um" $name $steiner_um $routed_um \
            [expr {$steiner / double($dbu)}] [expr {$length / double($dbu)}]]
        continue
    }

    # Guides against the GCells of the box
    set guide_length -
    set guide_outside -
    if {[info exists guides($name)]} {
        set guide_length 0
        set guide_outside 0
        foreach segment [guide_segments $guides($name)] {
            lassign $segment layer x0 y0 x1 y1
            set segment_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr guide_length $segment_length
            incr guide_outside [expr {$segment_length - [length_inside $x0 $y0 $x1 $y1 $snapped]}]
        }
    }

    # Obstacles on the tree and on the box
    set tree_obstacle ""
    foreach edge $edges {
        set tree_obstacle [obstacle_on_edge {*}$edge]
        if {$tree_obstacle ne ""} {
            break
        }
    }
    set box_obstacle [obstacle_on_box $box]

    # Class
    set leaves [expr {$reach > $margin}]
    set guide_leaves [expr {$guide_outside ne "-" && $guide_outside > 0}]
    if {$steiner < $short_um * $dbu} {
        set class pin_access
    } elseif {$tree_obstacle ne "" || ($box_obstacle ne "" && $leaves)} {
        set class macro
    } elseif {$leaves || $guide_leaves} {
        set class congestion
    } else {
        set class other
    }
    set obstacle [expr {$tree_obstacle ne "" ? $tree_obstacle : ($box_obstacle ne "" ? $box_obstacle : "-")}]
    lassign [map_figures $cells] box_use box_full
    lassign [map_figures [array names path_cells]] path_use path_full

    set um [expr {1.0 / $dbu}]
    lappend results [list $name $kind $pins $steiner_um $routed_um $ratio $class \
        [expr {($length - $steiner) * $um}] [expr {$outside * $um}] [expr {$reach * $um}] \
        [expr {$guide_length eq "-" ? "-" : $guide_length * $um}] [expr {$guide_outside eq "-" ? "-" : $guide_outside * $um}] \
        $vias [expr {$wrong_way * $um}] $box_use $box_full $path_use $path_full $obstacle]
}

# Per-net table, by class and then by excess
set classes {pin_access macro congestion other}
if {[catch {open $::env(CAUSES_TABLE) w} table]} {
    stop "cannot write $::env(CAUSES_TABLE): $table"
}
set row_format "%-60s %-10s %5s %9s %9s %7s %-10s %9s %9s %8s %9s %9s %5s %9s %6s %6s %6s %6s %s"
puts $table [format $row_format net network pins steiner_um routed_um ratio class excess_um outside_um reach_um \
    guide_um guide_out_um vias wrong_um box_use box_full path_use path_full obstacle]
proc number {value} {
    expr {$value eq "-" ? "-" : [format %.2f $value]}
}
set sorted {}
foreach class $classes {
    set members [lsort -real -decreasing -index 7 [lsearch -all -inline -exact -index 6 $results $class]]
    dict set sorted $class $members
    foreach result $members {
        lassign $result name kind pins steiner_um routed_um ratio class excess outside reach guide_length guide_outside \
            vias wrong_way box_use box_full path_use path_full obstacle
        puts $table [format $row_format $name $kind $pins $steiner_um $routed_um $ratio $class [number $excess] \
            [number $outside] [number $reach] [number $guide_length] [number $guide_outside] $vias [number $wrong_way] \
            $box_use $box_full $path_use $path_full $obstacle]
    }
}
close $table

# Summary
puts "database: $::env(CAUSES_ROUTED)"
puts "ratio table: $::env(CAUSES_RATIOS)"
puts "guides: $guide_path"
puts "congestion map: $map_path"
puts "table: $::env(CAUSES_TABLE)"
puts [format "limit %s, short under %s um, margin %s um, GCell %.2f um" $limit $short_um $margin_um [expr {$gcell / double($dbu)}]]
puts [format "macros and routing blockages: %d, GCells %d x %d, usage over capacity %.2f, GCells full in one direction %.1f%%" \
    [llength $obstacles] [llength $grid_x] [llength $grid_y] [expr {$chip_usage / $chip_capacity}] \
    [expr {100.0 * $chip_full / ([llength $grid_x] * [llength $grid_y])}]]
foreach layer $map_layers {
    set name [$layer getName]
    if {$layer_capacity($name) > 0} {
        puts [format "  %-9s usage over capacity %.2f" $name [expr {$layer_usage($name) / $layer_capacity($name)}]]
    }
}
puts "nets over $limit: [llength $over], classified: [llength $results]"
puts ""
puts [format "%-11s %5s %10s %10s %10s %10s %6s %10s %10s %7s %7s %7s" class nets excess_um outside_um inside_um \
    wrong_um guided guide_um routed_um g_leave box_use path_use]
foreach class $classes {
    set members [dict get $sorted $class]
    set excess 0.0
    set outside 0.0
    set wrong 0.0
    set guided 0
    set guide_total 0.0
    set guided_routed 0.0
    set guide_leaves 0
    set box_sum 0.0
    set path_sum 0.0
    set path_count 0
    foreach result $members {
        lassign $result name kind pins steiner_um routed_um ratio class net_excess net_outside reach guide_length guide_outside \
            vias wrong_way box_use box_full path_use path_full obstacle
        set excess [expr {$excess + $net_excess}]
        set outside [expr {$outside + $net_outside}]
        set wrong [expr {$wrong + $wrong_way}]
        if {$guide_length ne "-"} {
            incr guided
            set guide_total [expr {$guide_total + $guide_length}]
            set guided_routed [expr {$guided_routed + $routed_um}]
            if {$guide_outside > 0} {
                incr guide_leaves
            }
        }
        set box_sum [expr {$box_sum + $box_use}]
        if {$path_use ne "-"} {
            set path_sum [expr {$path_sum + $path_use}]
            incr path_count
        }
    }
    set count [llength $members]
    puts [format "%-11s %5d %10.1f %10.1f %10.1f %10.1f %6d %10.1f %10.1f %7d %7s %7s" $class $count $excess $outside \
        [expr {$excess - $outside}] $wrong $guided $guide_total $guided_routed $guide_leaves \
        [expr {$count ? [format %.2f [expr {$box_sum / $count}]] : "-"}] \
        [expr {$path_count ? [format %.2f [expr {$path_sum / $path_count}]] : "-"}]]
}
foreach class $classes {
    puts ""
    puts "$class, largest excess:"
    foreach result [lrange [dict get $sorted $class] 0 2] {
        lassign $result name kind pins steiner_um routed_um ratio class excess outside reach guide_length guide_outside \
            vias wrong_way box_use box_full path_use path_full obstacle
        puts [format "  %s  %d pins  %s -> %s um (%s)  outside %.2f um, reach %.2f um, guide %s um, use %s box, %s path, %s" \
            $name $pins $steiner_um $routed_um $ratio $outside $reach [number $guide_length] $box_use $path_use $obstacle]
    }
}

foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
}
if {[llength $faults] > 20} {
    puts "fault: [expr {[llength $faults] - 20}] more"
}
if {[llength $faults] || [llength $results] != [llength $over]} {
    puts "nets not classified: [expr {[llength $over] - [llength $results]}]"
    puts FAIL
    exit 1
}
puts PASS
exit 0
