# Net selection, placed-to-routed net mapping and lengths for the wiring ratio and its causes

set ::swapped_loads 0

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

# Unit patterns on the flat instance names, which another design can override
# The lane names keep the escaped brackets of the generate block, so the pattern matches a literal backslash.
set reduce_pattern [setting WIRING_REDUCE {u_reduce/*}]
set source_pattern [setting WIRING_SOURCE {u_power_chain/*}]
set lane_pattern [setting WIRING_LANES {g_lane\\\[[0-9]\\\].u_lane/*}]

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
# connection buffered by the flow still counts as one connection between units.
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
# after placement.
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

# Pin positions
proc iterm_point {iterm} {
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
    return [list $x $y]
}

proc bterm_point {bterm} {
    lassign [$bterm getFirstPinLocation] ok x y
    if {!$ok} {
        error "port [$bterm getName] has no pin"
    }
    return [list $x $y]
}

proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [list {*}[iterm_point $iterm] [$iterm isOutputSignal]]
    }
    foreach bterm [$net getBTerms] {
        lappend points [list {*}[bterm_point $bterm] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    return $points
}

# Steiner tree, its length and its edges
# Alpha 0 builds the FLUTE tree, the shortest rectilinear tree, rather than the Prim-Dijkstra tree
# at alpha 0.3 that the placement parasitics use, which trades length for radius.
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
        if {$neighbor != $index} {
            lassign [dict get $nodes $neighbor] nx ny
            lappend edges [list $x $y $nx $ny]
        }
    }
    return [list $length $edges]
}

# Wire segments with their layers
# dbWire getLength reaches Tcl as an unusable uint64 pointer, so the wire is decoded here. Summed over
# a design, the segments agree with the total wire length that the detailed router reports.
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

proc segments_length {segments} {
    set length 0
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Placed nets on the routed database
#
# The placed database is 3_place.odb, after detailed placement and the placement stage's repair and
# before the clock tree. Cells that exist in both databases keep their instance names, and net names
# may change. A cell that exists only in the routed database was added by repair, and a buffer,
# inverter or delay cell among them sits inside a placed net, so the net is followed through it and
# its routed pieces are summed. A buffer that exists only in the placed database was removed by
# repair, which merged its input and output nets. Those placed nets form one group, judged against
# the Steiner tree of the group's remaining pins at their placed positions. Every other difference
# in the pins reached is a mapping fault. The calling script sets placed_block and routed_block.

proc in_placed {name} {
    expr {[$::placed_block findInst $name] ne "NULL"}
}

proc in_routed {name} {
    expr {[$::routed_block findInst $name] ne "NULL"}
}

# One signal input and one signal output
proc repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
            default {return 0}
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc signal_output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] ne "INPUT"} {
            return 1
        }
    }
    return 0
}

proc iterm_key {iterm} {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

proc key_text {key} {
    if {[llength $key] == 1} {
        return "port [lindex $key 0]"
    }
    return [join $key /]
}

# Placed nets joined through removed buffers, from the first driver on
proc placed_group {net} {
    if {[info exists ::group_root($net)]} {
        return $::group_root($net)
    }
    set root $net
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[in_routed [$inst getName]] || ![repeater [$inst getMaster]]} {
            break
        }
        set input [buffer_input $inst]
        if {$input eq ""} {
            break
        }
        set root $input
    }
    set members [list $root]
    for {set index 0} {$index < [llength $members]} {incr index} {
        foreach iterm [[lindex $members $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![in_routed [$inst getName]] && [repeater [$inst getMaster]]} {
                set output [buffer_output $inst]
                if {$output ne "" && $output ni $members} {
                    lappend members $output
                }
            }
        }
    }
    foreach member $members {
        set ::group_root($member) $root
    }
    set ::group_members($root) $members
    return $root
}

# Driver, loads and their placed pins for the group of a root net
proc placed_ends {root} {
    set driver ""
    set loads {}
    set pins {}
    foreach net $::group_members($root) {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set key [iterm_key $iterm]
            if {![in_routed [$inst getName]]} {
                if {[repeater [$inst getMaster]]} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    error "driver [key_text $key] was removed after placement"
                }
                error "load [key_text $key] was removed after placement"
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne $root} {
                    error "[$net getName] has a second driver [key_text $key] behind a removed buffer"
                }
                set driver $key
                lappend pins [list $iterm 1]
            } elseif {[$iterm isInputSignal]} {
                dict set loads $key 1
                lappend pins [list $iterm 0]
            }
        }
        foreach bterm [$net getBTerms] {
            set key [list [$bterm getName]]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $key
                lappend pins [list $bterm 1]
            } else {
                dict set loads $key 1
                lappend pins [list $bterm 0]
            }
        }
    }
    return [list $driver $loads $pins]
}

# Placed positions of those pins, with the driver flagged
proc placed_points {pins} {
    set points {}
    foreach pin $pins {
        lassign $pin object drives
        if {[string match *dbBTerm* $object]} {
            lappend points [list {*}[bterm_point $object] $drives]
        } else {
            lappend points [list {*}[iterm_point $object] $drives]
        }
    }
    return $points
}

proc routed_pin {key} {
    if {[llength $key] == 1} {
        set bterm [$::routed_block findBTerm [lindex $key 0]]
        return [expr {$bterm eq "NULL" ? "" : $bterm}]
    }
    lassign $key inst_name mterm_name
    set inst [$::routed_block findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm $mterm_name]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc placed_net_of {key} {
    if {[llength $key] == 1} {
        set pin [$::placed_block findBTerm [lindex $key 0]]
    } else {
        set inst [$::placed_block findInst [lindex $key 0]]
        set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $key 1]]}]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return "no net"
    }
    return [[$pin getNet] getName]
}

proc routed_net_of {key} {
    set pin [routed_pin $key]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
        return "no net"
    }
    return [[$pin getNet] getName]
}

# Routed nets reached from the placed driver through added repeaters, and the pins they reach
proc routed_pieces {driver} {
    set pin [routed_pin $driver]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
        error "driver [key_text $driver] has no net in the routed database"
    }
    set pieces [list [$pin getNet]]
    set reached {}
    set problems {}
    for {set index 0} {$index < [llength $pieces]} {incr index} {
        set net [lindex $pieces $index]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set key [iterm_key $iterm]
            if {[in_placed [$inst getName]]} {
                if {[$iterm isInputSignal]} {
                    dict set reached $key 1
                } elseif {[$iterm isOutputSignal] && $key ne $driver} {
                    lappend problems "[$net getName] has a second driver [key_text $key]"
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [$inst getMaster]
            if {[repeater $master]} {
                set output [buffer_output $inst]
                if {$output ne "" && $output ni $pieces} {
                    lappend pieces $output
                }
            } elseif {[signal_output $master]} {
                lappend problems "[$net getName] feeds [$inst getName] ([$master getName]), added after placement and not a repeater"
            }
        }
        foreach bterm [$net getBTerms] {
            set key [list [$bterm getName]]
            if {[$bterm getIoType] ne "INPUT"} {
                dict set reached $key 1
            } elseif {$key ne $driver} {
                lappend problems "[$net getName] has a second driver [key_text $key]"
            }
        }
    }
    return [list $pieces $reached $problems]
}

# Placed pins and routed pieces of a root net, or an error that names the mapping fault
proc map_group {root} {
    lassign [placed_ends $root] driver loads pins
    if {$driver eq ""} {
        return [list $pins {}]
    }
    lassign [routed_pieces $driver] pieces reached problems
    set missing [lmap key [dict keys $loads] {expr {[dict exists $reached $key] ? [continue] : $key}}]
    set extra [lmap key [dict keys $reached] {expr {[dict exists $loads $key] ? [continue] : $key}}]

    # Repair swaps the inputs of commutative cells, which moves a load to another input of the
    # same cell. The net still reaches that cell, so the load counts as reached and is counted.
    foreach key $missing {
        set swapped [lsearch -inline -exact -index 0 $extra [lindex $key 0]]
        if {[llength $key] == 2 && $swapped ne ""} {
            incr ::swapped_loads
            set extra [lsearch -all -inline -not -exact $extra $swapped]
        } else {
            lappend problems "load [key_text $key] is on [routed_net_of $key] after routing, not on the net's pieces"
        }
    }
    foreach key $extra {
        lappend problems "[routed_net_of $key] reaches [key_text $key], which was on [placed_net_of $key] at placement"
    }
    if {[llength $problems]} {
        error [join $problems "; "]
    }
    return [list $pins $pieces]
}
