# Placed cpm_sync against its floorplan and scan targets
# Every line of the result starts with PASS or FAIL, and any FAIL, or a check that cannot run, exits 1.

package require json

set failures 0

proc pass {item detail} {
    puts "PASS $item: $detail"
}

proc fail {item detail} {
    global failures
    incr failures
    puts "FAIL $item: $detail"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc setting {name} {
    foreach path [glob $::env(CHECK_FLOW_DIR)/*.mk] {
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            if {[regexp "^export\\s+$name\\s*\\??=\\s*(\\S+)" $line -> value]} {
                close $file
                return $value
            }
        }
        close $file
    }
    return ""
}

# Inputs
foreach name {CHECK_ODB CHECK_FLOORPLAN CHECK_OUTLINE CHECK_CHAINS CHECK_LANES CHECK_FLOW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach name {CHECK_ODB CHECK_FLOORPLAN CHECK_OUTLINE CHECK_CHAINS} {
    if {![file exists $::env($name)]} {
        puts "FAIL inputs: $::env($name) is missing"
        exit 1
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes $::env(CHECK_LANES)

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    puts "damaging the database with $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Starting utilization
# Cells and SRAMs of the floorplan's database over the core, ties included, taps left out
set file [open $::env(CHECK_OUTLINE)]
set outline [json::json2dict [read $file]]
close $file
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)}] || [$floorplan_db getChip] eq "NULL"} {
    puts "FAIL inputs: cannot read $::env(CHECK_FLOORPLAN)"
    exit 1
}
set start_area 0.0
set tie_count 0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        continue
    }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_tie* [$master getName]]} {
        incr tie_count
    }
}
set utilization [expr {$start_area / ($core_width * $core_height)}]
set utilization_target 0.47
set utilization_tolerance 0.005
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
    pass utilization [format "%.2f%% of a %.2f x %.2f um core, %d tie cells" [expr {100 * $utilization}] $core_width $core_height $tie_count]
} else {
    fail utilization [format "%.2f%% with %d tie cells, target 47%% +- 0.5" [expr {100 * $utilization}] $tie_count]
}
if {abs([dict get $outline core_width_um] - $core_width) > 0.01 || abs([dict get $outline core_height_um] - $core_height) > 0.01} {
    fail outline "core is $core_width x $core_height um, the outline step recorded [dict get $outline core_width_um] x [dict get $outline core_height_um]"
}

# Outline shape
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.5) <= 0.01} {
    pass aspect [format "%.3f, long side east-west" $aspect]
} else {
    fail aspect [format "core is %.3f to 1, target 1.5" $aspect]
}
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin_ok 1
foreach margin $margins {
    if {[microns $margin] < 10.0 || [microns $margin] > 10.0 + 3.78} {
        set margin_ok 0
    }
}
if {$margin_ok} {
    pass margin "core [lmap margin $margins {microns $margin}] um inside the die"
} else {
    fail margin "core to die spacing [lmap margin $margins {microns $margin}] um, 10 um to the next site or row wanted"
}

# SRAMs
set lane_master RM_IHPSG13_1P_256x64_c2_bm_bist
set delay_master RM_IHPSG13_1P_256x48_c2_bm_bist
set macros {}
set lane_srams {}
set delay_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $lane_master} {
        lappend lane_srams $inst
        lappend macros $inst
    } elseif {$master eq $delay_master} {
        lappend delay_srams $inst
        lappend macros $inst
    } elseif {[[$inst getMaster] isBlock]} {
        fail macros "unexpected macro [$inst getName] ($master)"
        lappend macros $inst
    }
}
if {[llength $lane_srams] == $lanes && [llength $delay_srams] == 2} {
    pass macros "$lanes lane SRAMs and 2 delay-line SRAMs"
} else {
    fail macros "[llength $lane_srams] lane SRAMs and [llength $delay_srams] delay-line SRAMs for LANES=$lanes"
}

foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
}

# Lane SRAM rows
# North row R0 against the top of the core, south row MX against the bottom, so that every pin edge faces the center.
# A fifth lane stands upright at the east end with its pins facing west.
set north 0
set south 0
set upright 0
foreach inst $lane_srams {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    if {$orient eq "R0" && [$box yMax] == [$core yMax]} {
        incr north
    } elseif {$orient eq "MX" && [$box yMin] == [$core yMin]} {
        incr south
    } elseif {$lanes == 5 && $orient in {R90 R270 MXR90 MYR90} && [$box xMax] == [$core xMax]} {
        incr upright
    } else {
        fail orientation "$name is $orient at ([microns [$box xMin]], [microns [$box yMin]]), not in a row at the core edge facing the center"
    }
}
set rows [dict create 3 {2 1 0} 4 {2 2 0} 5 {2 2 1}]
if {[dict exists $rows $lanes] && [list $north $south $upright] eq [dict get $rows $lanes]} {
    pass orientation "$north north (R0), $south south (MX), $upright upright lane SRAMs"
} else {
    fail orientation "$north north, $south south, $upright upright lane SRAMs for LANES=$lanes"
}

# Delay-line pair, pin edges facing each other
if {[llength $delay_srams] == 2} {
    lassign $delay_srams upper lower
    if {[[$upper getBBox] yMin] < [[$lower getBBox] yMin]} {
        lassign $delay_srams lower upper
    }
    if {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" \
            && [[$upper getBBox] xMin] == [[$lower getBBox] xMin] \
            && [[$upper getBBox] xMin] > [$core xCenter]} {
        pass delay_line "pair at the east, R0 above MX"
    } else {
        fail delay_line "upper [$upper getOrient], lower [$lower getOrient], not a facing pair at the east end"
    }
}

# Keep-outs
# No standard cell may lie inside the 20 um halo of an SRAM.
set halo [expr {round(20.0 * $dbu)}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$example eq ""} {
                set example "[$inst getName] near [$macro getName]"
            }
            break
        }
    }
}
if {$intruders == 0} {
    pass halo "no cell within 20 um of an SRAM"
} else {
    fail halo "$intruders cells inside an SRAM halo, e.g. $example"
}

set soft_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_blockages
    }
}
set channels [expr {$lanes == 3 ? 1 : 2}]
if {$soft_blockages >= $channels} {
    pass channels "$soft_blockages soft blockages between SRAMs"
} else {
    fail channels "$soft_blockages soft blockages, $channels SRAM channels"
}

# Pins
set pin_faults {}
set pins_checked 0
set south_lane_boxes {}
foreach inst $lane_srams {
    if {[$inst getOrient] eq "MX"} {
        lappend south_lane_boxes [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend pin_faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    incr pins_checked
    if {[regexp {^(rx_|nco_)} $name]} {
        set side west
    } elseif {[regexp {^det_} $name]} {
        set side east
    } else {
        set side south
    }
    switch $side {
        west {set on_side [expr {[$box xMin] == [$die xMin]}]}
        east {set on_side [expr {[$box xMax] == [$die xMax]}]}
        south {set on_side [expr {[$box yMin] == [$die yMin]}]}
    }
    if {!$on_side} {
        lappend pin_faults "$name is not on the $side edge"
    }
    set direction [[$box getTechLayer] getDirection]
    if {($side ne "south" && $direction ne "HORIZONTAL") || ($side eq "south" && $direction ne "VERTICAL")} {
        lappend pin_faults "$name is on $layer ($direction)"
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend pin_faults "$name is on $layer, outside the signal layers"
    }
    if {$side eq "south" && [llength $south_lane_boxes] == 2} {
        set channel_left [tcl::mathfunc::min {*}[lmap keep $south_lane_boxes {$keep xMax}]]
        set channel_right [tcl::mathfunc::max {*}[lmap keep $south_lane_boxes {$keep xMin}]]
        if {[$box xMin] < $channel_left || [$box xMax] > $channel_right} {
            lappend pin_faults "$name is outside the channel between the south SRAMs"
        }
    }
    set pin_y($name) [$box yMin]
}

# Bus order, most significant bit to the north
foreach bus {rx_tdata nco_tdata det_tdata} {
    set previous ""
    foreach name [lsort -dictionary [array names pin_y "$bus\\\[*"]] {
        if {$previous ne "" && $pin_y($name) <= $pin_y($previous)} {
            lappend pin_faults "$name is not north of $previous"
        }
        set previous $name
    }
}
if {[llength $pin_faults] == 0} {
    pass pins "$pins_checked signal pins on their edges, layers and in bus order"
} else {
    fail pins "[llength $pin_faults] faults, first: [lindex $pin_faults 0]"
}

# Scan chains
# Each chain is traced through the netlist, through buffers only, from scan_in[i] to scan_out[i].
proc next_links {net} {
    set found {}
    set visited {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop [$inst getName]]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr plain_flops
    }
}
if {$plain_flops == 0} {
    pass scan_replace "$scan_flops scan flops, no plain flops left"
} else {
    fail scan_replace "$plain_flops flops without scan"
}

set lengths {}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops ([llength $links] links)"
            break
        }
        lassign [lindex $links 0] kind name
        if {$kind eq "port"} {
            set end $name
            break
        }
        incr length
        if {$length > $scan_flops} {
            lappend chain_faults "chain $chain loops"
            break
        }
        set net [[[$block findInst $name] findITerm Q] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $end"
    }
    lappend lengths $length
    incr chained $length
}
if {[llength $lengths] == 8} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        lappend chain_faults "lengths $lengths differ by $spread flops"
    }
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops are in a chain"
}
if {[llength $chain_faults] == 0} {
    pass chains "8 chains from scan_in\[i\] to scan_out\[i\], lengths $lengths"
} else {
    fail chains "[llength $chain_faults] faults, first: [lindex $chain_faults 0]"
}

# Routing and supply layers
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
if {$min_layer in {Metal1 Metal2} && $max_layer eq "Metal5"} {
    pass routing_layers "signals on $min_layer to $max_layer"
} else {
    fail routing_layers "flow routes signals on '$min_layer' to '$max_layer', Metal1 to Metal5 wanted"
}

set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set grid_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set grid_layers [dict keys $grid_layers]
if {"TopMetal2" ni $grid_layers && "TopMetal1" in $grid_layers && "Metal5" in $grid_layers} {
    pass grid_layers "grid on [join [lsort $grid_layers] {, }], nothing on TopMetal2"
} else {
    fail grid_layers "grid on [join [lsort $grid_layers] {, }]"
}

# Supply connections
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating] == 0} {
    pass supplies "every supply pin connected"
} else {
    fail supplies "[llength $floating] supply pins open, first: [lindex $floating 0]"
}

if {$failures} {
    puts "FAIL summary: $failures checks failed"
    exit 1
}
puts "PASS summary: floorplan and scan targets met"
exit 0
