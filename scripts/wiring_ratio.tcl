# Routed length against the Steiner tree of the placed pins, on the reduction network and the power-chain broadcast
#
# Both come from one database, the final one, whose cells stand where placement and the later
# repairs put them, so every selected net is measured or counted as a fault.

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
foreach name {WIRING_ROUTED WIRING_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set limit [setting WIRING_LIMIT 1.3]
if {![string is double -strict $limit] || $limit <= 0} {
    stop "ratio limit '$limit' is not a positive number"
}

# Unit patterns on the flat instance names, which another design can override
# The lane names keep the escaped brackets of the generate block, so the pattern matches a literal backslash.
set reduce_pattern [setting WIRING_REDUCE {u_reduce/*}]
set source_pattern [setting WIRING_SOURCE {u_power_chain/*}]
set lane_pattern [setting WIRING_LANES {g_lane\\\[[0-9]\\\].u_lane/*}]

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

proc unit_of {inst} {
    global reduce_pattern source_pattern lane_pattern
    if {[info exists ::unit($inst)]} {
        return $::unit($inst)
    }
    set name [$inst getName]
    set unit ""
    if {[string match $reduce_pattern $name]} {
        set unit reduce
    } elseif {[string match $source_pattern $name]} {
        set unit source
    } elseif {[string match $lane_pattern $name]} {
        set unit lane
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
        set unit buffer
    }
    set ::unit($inst) $unit
    return $unit
}

# Buffers that the flow inserts sit outside every unit. A net is followed through them, so that a
# connection split by repair or by the clock tree still counts as one connection between units.
proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Units and clock pins reached downstream of a net
proc reaches {net} {
    if {[info exists ::reaches($net)]} {
        return $::reaches($net)
    }
    set ::reaches($net) {}
    set found {}
    if {[$net getSigType] eq "CLOCK"} {
        dict set found clock 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set unit [unit_of $inst]
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            dict set found clock 1
        }
        if {$unit eq "buffer"} {
            set next [buffer_output $inst]
            if {$next ne ""} {
                set found [dict merge $found [reaches $next]]
            }
        } elseif {$unit ne ""} {
            dict set found $unit 1
        }
    }
    set ::reaches($net) $found
    return $found
}

# Unit of the driver, upstream through flow buffers
proc root_of {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        set unit [unit_of $inst]
        if {$unit ne "buffer"} {
            return $unit
        }
        set net [buffer_input $inst]
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# Net selection
# A net belongs to the reduction network when its driver, traced back through flow buffers, is in the
# reduction or when it reaches a reduction pin. It belongs to the broadcast when its driver is in the
# power chain and it reaches a lane. Clock nets are left out, because the clock tree replaces them
# after placement and they have no placed counterpart.
proc select_nets {block} {
    array unset ::unit
    array unset ::reaches
    set selected {}
    set clock_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set reached [reaches $net]
        set root [root_of $net]
        set kind ""
        if {$root eq "reduce" || [dict exists $reached reduce]} {
            set kind reduction
        } elseif {$root eq "source" && [dict exists $reached lane]} {
            set kind broadcast
        }
        if {$kind eq ""} {
            continue
        }
        if {[dict exists $reached clock]} {
            incr clock_nets
            continue
        }
        dict set selected [$net getName] $kind
    }
    return [list $selected $clock_nets]
}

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

# Steiner tree of the placed pins
# Alpha 0 builds the FLUTE tree, the shortest rectilinear tree, rather than the Prim-Dijkstra tree
# at alpha 0.3 that the placement parasitics use, which trades length for radius.
proc steiner_length {points} {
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
        return ""
    }
    return $length
}

# Routed length, the sum of the path segments of the wire
# dbWire getLength reaches Tcl as an unusable uint64 pointer, so the wire is decoded here. Summed over
# a design, it agrees with the total wire length that the detailed router reports.
set decoder [odb::dbWireDecoder]

proc wire_length {wire} {
    set decoder $::decoder
    $decoder begin $wire
    set length 0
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
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return $length
}

# Final database
set routed [load_block $::env(WIRING_ROUTED)]
set dbu [$routed getDbUnitsPerMicron]
set row_height [[[lindex [$routed getRows] 0] getSite] getHeight]
lassign [select_nets $routed] selection clock_nets

# Ratios
set rows {}
set faults {}
set unloaded 0
dict for {name kind} $selection {
    set net [$routed findNet $name]
    if {[catch {pin_points $net} points]} {
        lappend faults "$name: $points"
        lappend rows [list $name $kind - - - unplaced_pin]
        continue
    }
    set count [llength $points]
    if {$count < 2} {
        incr unloaded
        continue
    }
    set tree [steiner_length $points]
    set wire [$net getWire]
    set wire [expr {$wire eq "NULL" ? "" : [wire_length $wire]}]
    if {![string is integer -strict $tree] || $tree < 0} {
        lappend faults "$name has no Steiner tree"
        lappend rows [list $name $kind $count - - no_steiner_tree]
        continue
    }
    if {![string is integer -strict $wire] || $wire <= 0} {
        lappend faults "$name has no routing"
        lappend rows [list $name $kind $count [format %.2f [expr {$tree / double($dbu)}]] - unrouted]
        continue
    }
    if {$tree == 0} {
        lappend faults "$name has a Steiner length of zero"
        lappend rows [list $name $kind $count 0 [format %.2f [expr {$wire / double($dbu)}]] zero_steiner]
        continue
    }
    set ratio [expr {double($wire) / $tree}]
    set note ""
    if {$count == 2 && abs([lindex $points 0 1] - [lindex $points 1 1]) < $row_height} {
        set note short
    }
    lappend rows [list $name $kind $count [expr {$tree / double($dbu)}] [expr {$wire / double($dbu)}] $ratio $note]
}

# Table, worst ratio first
set measured [lsort -real -decreasing -index 5 [lsearch -all -inline -index 5 -regexp $rows {^[0-9.eE+-]+$}]]
set broken [lsearch -all -inline -index 5 -not -regexp $rows {^[0-9.eE+-]+$}]
if {[catch {open $::env(WIRING_TABLE) w} table]} {
    stop "cannot write $::env(WIRING_TABLE): $table"
}
puts $table [format "%-60s %-10s %5s %12s %12s %8s %s" net network pins steiner_um routed_um ratio note]
foreach row $broken {
    lassign $row name kind count tree wire status
    puts $table [format "%-60s %-10s %5s %12s %12s %8s %s" $name $kind $count $tree $wire - $status]
}
foreach row $measured {
    lassign $row name kind count tree wire ratio note
    puts $table [format "%-60s %-10s %5d %12.2f %12.2f %8.3f %s" $name $kind $count $tree $wire $ratio $note]
}
close $table

# Summary
set reduction [llength [lsearch -all -exact [dict values $selection] reduction]]
set broadcast [llength [lsearch -all -exact [dict values $selection] broadcast]]
puts "database: $::env(WIRING_ROUTED)"
puts "table: $::env(WIRING_TABLE)"
puts "nets: [dict size $selection] ($reduction reduction, $broadcast broadcast)"
puts "nets measured: [llength $measured]"
puts "clock nets left out: $clock_nets"
puts "nets with a single pin, nothing to route: $unloaded"

set over 0
foreach row $measured {
    if {[lindex $row 5] > $limit} {
        incr over
    }
}
set short_rows [lsearch -all -inline -index 6 -glob $measured *short]
set long_rows [lsearch -all -inline -index 6 -not -glob $measured *short]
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
foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
}
if {[llength $faults] > 20} {
    puts "fault: [expr {[llength $faults] - 20}] more in the table"
}

if {[dict size $selection] == 0 || [llength $measured] == 0} {
    puts "error: no net was measured"
    puts FAIL
    exit 1
}
if {[llength $faults] || $over} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
