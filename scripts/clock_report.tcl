# Clock insertion delay and skew at one corner, with the starting and final utilization

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_CORNER CLOCK_FLOORPLAN} {
    if {[setting $name] eq ""} {
        stop "$name is not set"
    }
}
set spef [setting CLOCK_SPEF]
foreach path [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_FLOORPLAN) $spef] {
    if {$path ne "" && ![file readable $path]} {
        stop "cannot read $path"
    }
}

# One corner per session
# With both corners loaded the arrivals mix corners, so each corner is a run of its own.
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}
set corner $::env(CLOCK_CORNER)
if {![dict exists $corner_libs $corner]} {
    stop "corner '$corner' is not slow or fast"
}
foreach lib [dict get $corner_libs $corner] {
    if {[catch {read_liberty $lib_dir/$lib.lib} message]} {
        stop "cannot read $lib: $message"
    }
}

if {[catch {read_db $::env(CLOCK_ODB)} message]} {
    stop "cannot load $::env(CLOCK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(CLOCK_ODB) holds no design"
}
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
    stop "cannot read $::env(CLOCK_SDC): $message"
}

# Parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        stop "cannot read $spef: $message"
    }
    sta::with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
        stop "cannot read the parasitic annotation report"
    }

    # Dummy loads that the clock tree adds have an open output, and the report lists them too.
    set unannotated 0
    foreach name [split [string trim $listed] "\n"] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
                continue
            }
        }
        incr unannotated
    }
    if {$unannotated + $partial > 0} {
        stop "$unannotated loaded drivers without parasitics and $partial partly annotated in $spef"
    }
    set parasitics "extracted ($spef), every loaded driver annotated"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The SDC derates would split every arrival into an early and a late one. They are removed so that
# each sink has a single latency, and the report shows the largest early to late difference left.
unset_timing_derate
set_propagated_clock [all_clocks]

puts "corner: $corner"
puts "database: $::env(CLOCK_ODB)"
puts "constraints: $::env(CLOCK_SDC)"
puts "parasitics: $parasitics"

# Utilization
# Standard cells are every placed cell except fill, decap, tap and end cells. Utilization is cells
# and SRAMs over the core, as the specification defines it. Density is cells over the core left
# after the SRAMs. Tie cells are counted, and shown apart, because the floorplan inserts them after
# the outline step has fixed the core from the netlist's area.
proc utilization {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set tie_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            continue
        }
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[string match sg13g2_tie* [$master getName]]} {
            set tie_area [expr {$tie_area + $area}]
        }
    }
    return [list $cell_area $tie_area $sram_area $core_area \
        [expr {($cell_area + $sram_area) / $core_area}] \
        [expr {$cell_area / ($core_area - $sram_area)}]]
}

set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(CLOCK_FLOORPLAN)} message] || [$floorplan_db getChip] eq "NULL"} {
    stop "cannot load $::env(CLOCK_FLOORPLAN)"
}
puts ""
puts [format "%-10s %12s %10s %12s %12s %12s %8s" stage cells_um2 ties_um2 srams_um2 core_um2 utilization density]
foreach {stage stage_block} [list starting [[$floorplan_db getChip] getBlock] final $block] {
    lassign [utilization $stage_block] cells ties srams core used density
    puts [format "%-10s %12.1f %10.1f %12.1f %12.1f %11.2f%% %7.2f%%" $stage $cells $ties $srams $core [expr {100 * $used}] [expr {100 * $density}]]
}

# Clock network from each clock port
# Buffers, inverters and clock gates carry the clock on. Every other pin the clock reaches is a sink
# when it is a clock pin, and an odd load otherwise.
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} [$master getName]]
}

set tree_cells 0
set clock_gates 0
set structural_sinks 0
set odd_loads {}
set largest_fanout 0
set largest_net ""
set visited {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            stop "clock [get_name $clock] has no port net at [get_full_name $source]"
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $visited $net]} {
                continue
            }
            dict set visited $net 1
            set fanout 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr fanout
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[is_repeater $master] || ([regexp {^sg13g2_s?lgcp} [$master getName]] && $pin eq "CLK")} {
                    if {[is_repeater $master]} {
                        incr tree_cells
                    } else {
                        incr clock_gates
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {$pin eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    incr structural_sinks
                } else {
                    lappend odd_loads "[$inst getName]/$pin"
                }
            }
            if {$fanout > $largest_fanout} {
                set largest_fanout $fanout
                set largest_net [$net getName]
            }
        }
    }
}
puts ""
puts "clock network: $tree_cells buffers and inverters, $clock_gates clock gates, $structural_sinks clock pins"
puts "largest fanout on the clock network: $largest_fanout on $largest_net"
if {[llength $odd_loads]} {
    puts "clock reaches [llength $odd_loads] pins that are not clock pins, first: [lindex $odd_loads 0]"
}

# A built tree
# The flow clusters eight sinks under each leaf buffer, so a clock net above 32 pins was never buffered.
set tree_built [expr {$tree_cells > 0 && $largest_fanout <= 32}]
if {!$tree_built} {
    puts "no clock tree in $::env(CLOCK_ODB)"
    if {[setting CLOCK_WITHOUT_TREE 0] != 1} {
        stop "no clock tree: $tree_cells buffers, largest clock fanout $largest_fanout"
    }
    puts "latencies follow for the unbuffered clock, and the run still fails"
}

# Port registers
# A flop is a port register when its D or SCD input is reached from an input port, or its Q reaches
# an output port, through at most three logic cells. Buffers are not counted, because the flow adds
# them at the ports and on long wires. Scan enable and reset pins are not data inputs.
set gate_limit 3
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc is_flop {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
}

proc is_logic {master} {
    return [expr {![$master isBlock] && ![is_flop $master] && ![regexp {^sg13g2_(dl[hl]|s?lgcp|tie)} [$master getName]]}]
}

set input_registers {}
set output_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set best {}
    if {[$bterm getIoType] eq "INPUT"} {
        set queue [list [list [$bterm getNet] 0]]
        for {set index 0} {$index < [llength $queue]} {incr index} {
            lassign [lindex $queue $index] net gates
            if {[dict exists $best $net] && [dict get $best $net] <= $gates} {
                continue
            }
            dict set best $net $gates
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_flop $master]} {
                    if {[[$iterm getMTerm] getName] in {D SCD}} {
                        dict set input_registers [$inst getName] 1
                    }
                    continue
                }
                if {![is_logic $master]} {
                    continue
                }
                set next [expr {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] ? $gates : $gates + 1}]
                if {$next > $gate_limit} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next]
                    }
                }
            }
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set queue [list [list [$bterm getNet] 0]]
        for {set index 0} {$index < [llength $queue]} {incr index} {
            lassign [lindex $queue $index] net gates
            if {[dict exists $best $net] && [dict get $best $net] <= $gates} {
                continue
            }
            dict set best $net $gates
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_flop $master]} {
                    dict set output_registers [$inst getName] 1
                    continue
                }
                if {![is_logic $master]} {
                    continue
                }
                set next [expr {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] ? $gates : $gates + 1}]
                if {$next > $gate_limit} {
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend queue [list [$input getNet] $next]
                    }
                }
            }
        }
    }
}

# Sink latencies
# The arrival of the rising clock edge at each register clock pin, less the edge time. Every
# register of this design is clocked on the rising edge. A slack report runs first, only to make the
# timer find every arrival.
sta::with_output_to_variable slack_text {
    report_worst_slack -max
}
set latencies {}
set missing {}
set early_late 0.0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$late eq "NULL" || $early eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$late tag] -> clock_name]} {
        lappend missing [get_full_name $pin]
        continue
    }
    set edge [[sta::find_clock $clock_name] time rise]
    set latency [expr {([$late arrival] - $edge) * 1e9}]
    set early_late [expr {max($early_late, abs([$late arrival] - [$early arrival]) * 1e9)}]
    lappend latencies [list [$inst getName] $latency]
}
if {[llength $latencies] == 0} {
    stop "no register clock pin has a propagated clock arrival"
}

proc summary {label rows} {
    if {[llength $rows] == 0} {
        puts [format "%-16s %6d %8s %8s %8s %8s %10s" $label 0 - - - - -]
        return
    }
    set values [lmap row $rows {lindex $row 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f %10.3f" $label [llength $rows] $low $high $mean [expr {$high - $low}] $spread]
}

proc members {rows names} {
    set found {}
    foreach row $rows {
        if {[dict exists $names [lindex $row 0]]} {
            lappend found $row
        }
    }
    return $found
}

set port_names [dict merge $input_registers $output_registers]
set sorted [lsort -real -index 1 $latencies]
puts ""
puts "latency in ns at the register clock pins, skew as the largest less the smallest arrival"
puts [format "%-16s %6s %8s %8s %8s %8s %10s" group sinks min max mean skew from_mean]
summary "all registers" $latencies
summary "port registers" [members $latencies $port_names]
summary "  input side" [members $latencies $input_registers]
summary "  output side" [members $latencies $output_registers]
puts ""
puts [format "earliest sink: %.3f ns at %s" [lindex $sorted 0 1] [lindex $sorted 0 0]]
puts [format "latest sink: %.3f ns at %s" [lindex $sorted end 1] [lindex $sorted end 0]]
set port_sorted [members $sorted $port_names]
if {[llength $port_sorted]} {
    puts [format "earliest port register: %.3f ns at %s" [lindex $port_sorted 0 1] [lindex $port_sorted 0 0]]
    puts [format "latest port register: %.3f ns at %s" [lindex $port_sorted end 1] [lindex $port_sorted end 0]]
}
puts [format "largest early to late difference: %.4f ns" $early_late]

if {[llength $missing]} {
    stop "[llength $missing] register clock pins have no propagated clock arrival, first: [lindex $missing 0]"
}
if {!$tree_built} {
    stop "no clock tree"
}
puts "clock report complete"
exit 0
