# Routed length against the Steiner tree at placement, on the reduction network and the power-chain broadcast

source [file join [file dirname [info script]] wiring_nets.tcl]

# Inputs
foreach name {WIRING_PLACED WIRING_ROUTED WIRING_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set limit [setting WIRING_LIMIT 1.3]
if {![string is double -strict $limit] || $limit <= 0} {
    stop "ratio limit '$limit' is not a positive number"
}

# Databases
# The placed database is the one after detailed placement and the placement stage's repair, before
# the clock tree (3_place.odb). Its Steiner trees are the requirement's measure.
set placed_block [load_block $::env(WIRING_PLACED)]
set routed_block [load_block $::env(WIRING_ROUTED)]
if {[$placed_block getName] ne [$routed_block getName]} {
    stop "the placed database holds [$placed_block getName], the routed one [$routed_block getName]"
}
set dbu [$routed_block getDbUnitsPerMicron]
if {[$placed_block getDbUnitsPerMicron] != $dbu} {
    stop "the databases differ in units per micron"
}
set row_height [[[lindex [$routed_block getRows] 0] getSite] getHeight]

# Cells added and removed after placement
set added 0
set added_repeaters 0
foreach inst [$routed_block getInsts] {
    if {![in_placed [$inst getName]]} {
        incr added
        incr added_repeaters [repeater [$inst getMaster]]
    }
}
set removed 0
set removed_repeaters 0
foreach inst [$placed_block getInsts] {
    if {![in_routed [$inst getName]]} {
        incr removed
        incr removed_repeaters [repeater [$inst getMaster]]
    }
}

# Selection at placement, one row per group of placed nets
lassign [select_nets $placed_block] selection clock_nets
set groups {}
dict for {name kind} $selection {
    set root [placed_group [$placed_block findNet $name]]
    if {![dict exists $groups $root] || $kind eq "reduction"} {
        dict set groups $root $kind
    }
}

# Ratios
set rows {}
set faults {}
set mapping_faults {}
set unloaded 0
array set shape {whole 0 split 0 merged 0 renamed 0 pieces 0 members 0}
dict for {root kind} $groups {
    set name [$root getName]
    if {[catch {map_group $root} mapping]} {
        lappend mapping_faults "$name: $mapping"
        lappend faults "$name: $mapping"
        lappend rows [list $name $kind - - - unmapped]
        continue
    }
    lassign $mapping pins pieces
    set count [llength $pins]
    if {$count < 2} {
        incr unloaded
        continue
    }
    set piece_names [join [lmap piece $pieces {$piece getName}] ,]
    set notes {}
    set members [llength $::group_members($root)]
    if {$members > 1} {
        lappend notes merged
        incr shape(merged)
        incr shape(members) $members
    }
    if {[llength $pieces] > 1} {
        lappend notes split
        incr shape(split)
        incr shape(pieces) [llength $pieces]
    } elseif {$piece_names ne $name} {
        lappend notes renamed
        incr shape(renamed)
    }
    if {$members == 1 && [llength $pieces] == 1} {
        incr shape(whole)
    }
    if {[catch {placed_points $pins} points]} {
        lappend faults "$name: $points"
        lappend rows [list $name $kind $count - - unplaced_pin]
        continue
    }
    if {[catch {steiner_tree $points} tree]} {
        lappend faults "$name has no Steiner tree"
        lappend rows [list $name $kind $count - - no_steiner_tree]
        continue
    }
    set tree [lindex $tree 0]

    # Routed pieces
    set wire 0
    set bare {}
    foreach piece $pieces {
        set piece_wire [$piece getWire]
        if {$piece_wire eq "NULL"} {
            lappend bare [$piece getName]
            continue
        }
        incr wire [segments_length [lindex [wire_segments $piece_wire] 0]]
    }
    if {[llength $bare] || $wire <= 0} {
        lappend faults "$name has no routing[expr {[llength $bare] ? " on [join $bare {, }]" : ""}]"
        lappend rows [list $name $kind $count [format %.2f [expr {$tree / double($dbu)}]] - unrouted]
        continue
    }
    if {$tree == 0} {
        lappend faults "$name has a Steiner length of zero"
        lappend rows [list $name $kind $count 0 [format %.2f [expr {$wire / double($dbu)}]] zero_steiner]
        continue
    }

    if {$count == 2 && abs([lindex $points 0 1] - [lindex $points 1 1]) < $row_height} {
        set notes [linsert $notes 0 short]
    }
    set note [expr {[llength $notes] ? [join $notes ,] : "-"}]
    lappend rows [list $name $kind $count [expr {$tree / double($dbu)}] [expr {$wire / double($dbu)}] \
        [expr {double($wire) / $tree}] $note $piece_names]
}

# Table, worst ratio first
set measured [lsort -real -decreasing -index 5 [lsearch -all -inline -index 5 -regexp $rows {^[0-9.eE+-]+$}]]
set broken [lsearch -all -inline -index 5 -not -regexp $rows {^[0-9.eE+-]+$}]
if {[catch {open $::env(WIRING_TABLE) w} table]} {
    stop "cannot write $::env(WIRING_TABLE): $table"
}
set row_format "%-60s %-10s %5s %12s %12s %8s %-14s %s"
puts $table [format $row_format net network pins steiner_um routed_um ratio note routed_nets]
foreach row $broken {
    lassign $row name kind count tree wire status
    puts $table [format $row_format $name $kind $count $tree $wire - $status -]
}
foreach row $measured {
    lassign $row name kind count tree wire ratio note piece_names
    puts $table [format "%-60s %-10s %5d %12.2f %12.2f %8.3f %-14s %s" $name $kind $count $tree $wire $ratio $note $piece_names]
}
close $table

# Routed database alone
# This earlier figure takes the Steiner tree and the length both from the routed nets, with the cells
# where the later repairs put them. It judges a split net as pieces against their own pins and so
# understates a detour. It is reported beside the requirement's measure and decides nothing.
lassign [select_nets $routed_block] routed_selection routed_clock_nets
set alone {}
set alone_faults 0
dict for {name kind} $routed_selection {
    set net [$routed_block findNet $name]
    if {[catch {pin_points $net} points]} {
        incr alone_faults
        continue
    }
    if {[llength $points] < 2} {
        continue
    }
    set wire [$net getWire]
    if {[catch {steiner_tree $points} tree] || $wire eq "NULL"} {
        incr alone_faults
        continue
    }
    set tree [lindex $tree 0]
    set length [segments_length [lindex [wire_segments $wire] 0]]
    if {$tree <= 0 || $length <= 0} {
        incr alone_faults
        continue
    }
    lappend alone [list $name $kind [llength $points] [expr {$tree / double($dbu)}] [expr {$length / double($dbu)}] [expr {double($length) / $tree}]]
}
set alone [lsort -real -decreasing -index 5 $alone]

# Per network: nets measured, over the limit, worst ratio, and the same for nets of 100 um or more
proc network_line {label rows kind} {
    set members [lsearch -all -inline -exact -index 1 $rows $kind]
    set over [llength [lmap row $members {expr {[lindex $row 5] > $::limit ? 1 : [continue]}}]]
    set long [lmap row $members {expr {[lindex $row 3] >= 100.0 ? $row : [continue]}}]
    set long_over [llength [lmap row $long {expr {[lindex $row 5] > $::limit ? 1 : [continue]}}]]
    set worst [expr {[llength $members] ? [format %.3f [lindex $members 0 5]] : "-"}]
    set long_worst [expr {[llength $long] ? [format %.3f [lindex $long 0 5]] : "-"}]
    format "  %-28s %-10s %6d %6d %8s %6d %6d %8s" $label $kind [llength $members] $over $worst [llength $long] $long_over $long_worst
}

# Summary
set reduction [llength [lsearch -all -exact [dict values $selection] reduction]]
set broadcast [llength [lsearch -all -exact [dict values $selection] broadcast]]
foreach fault $mapping_faults {
    puts "mapping fault: $fault"
}
puts "database: $::env(WIRING_ROUTED) (routed)"
puts "placed database: $::env(WIRING_PLACED) (after detailed placement, before the clock tree)"
puts "table: $::env(WIRING_TABLE)"
puts "placed nets: [dict size $selection] ($reduction reduction, $broadcast broadcast), [dict size $groups] nets after joining through removed buffers"
puts "clock nets left out: $clock_nets"
puts "cells added after placement: $added ($added_repeaters buffers, inverters or delay cells); removed: $removed ($removed_repeaters buffers)"
puts "nets as placed: $shape(whole); split by added cells: $shape(split) (into $shape(pieces) routed nets); merged through removed buffers: $shape(merged) (from $shape(members) placed nets); renamed: $shape(renamed)"
puts "loads reached on the other input of the same cell after an input swap: $::swapped_loads"
puts "nets that cannot be mapped: [llength $mapping_faults]"
puts "nets measured: [llength $measured]"
puts "nets with a single pin, nothing to route: $unloaded"

set over 0
foreach row $measured {
    if {[lindex $row 5] > $limit} {
        incr over
    }
}
set short_rows [lsearch -all -inline -index 6 -glob $measured *short*]
set long_rows [lsearch -all -inline -index 6 -not -glob $measured *short*]
puts "short nets (two pins within one row height): [llength $short_rows]"
if {[llength $short_rows]} {
    puts [format "worst short net: %.3f on %s" [lindex $short_rows 0 5] [lindex $short_rows 0 0]]
}
if {[llength $long_rows]} {
    puts [format "worst other net: %.3f on %s" [lindex $long_rows 0 5] [lindex $long_rows 0 0]]
}
set hundred [lmap row $measured {expr {[lindex $row 3] >= 100.0 ? $row : [continue]}}]
set hundred_over [llength [lmap row $hundred {expr {[lindex $row 5] > $limit ? 1 : [continue]}}]]
puts "nets with a Steiner length of 100 um or more: [llength $hundred], $hundred_over over $limit"
if {[llength $hundred]} {
    puts [format "worst of them: %.3f on %s" [lindex $hundred 0 5] [lindex $hundred 0 0]]
}
if {[llength $measured]} {
    puts [format "worst ratio: %.3f on %s" [lindex $measured 0 5] [lindex $measured 0 0]]
}
puts "nets over $limit: $over"
puts ""
puts [format "  %-28s %-10s %6s %6s %8s %6s %6s %8s" measure network nets over worst 100um+ over worst]
foreach kind {reduction broadcast} {
    puts [network_line "placed tree, routed pieces" $measured $kind]
}
foreach kind {reduction broadcast} {
    puts [network_line "routed database alone" $alone $kind]
}
puts "routed database alone: [llength $alone] nets measured, [llength [lmap row $alone {expr {[lindex $row 5] > $limit ? 1 : [continue]}}]] over $limit, $alone_faults not measured, $routed_clock_nets clock nets left out"
puts ""
foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
}
if {[llength $faults] > 20} {
    puts "fault: [expr {[llength $faults] - 20}] more in the table and the log"
}

if {[dict size $selection] == 0 || [llength $measured] == 0} {
    puts "error: no net was measured"
    puts FAIL
    exit 1
}
if {[llength $faults] || $over || $alone_faults} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
