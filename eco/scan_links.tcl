# Scan chains and macro outlines of a database, one row per flop in chain order
#
# Each flop's scan input is traced back through buffers and delay cells to the flop (or scan
# port) that drives it, so links that repair has buffered are still found.

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_center {bterm} {
    set box [$bterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan flops of every drive strength, since repair resizes some
proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Buffers and delay cells pass the scan data on unchanged
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# The flop or scan port that a net's value comes from, with the repeaters on the way
proc source_of {net} {
    set repeaters {}
    while {1} {
        if {[llength [$net getBTerms]] > 0 && [driver_of $net] eq "NULL"} {
            return [list port [[lindex [$net getBTerms] 0] getName] $repeaters]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none [$net getName] $repeaters]
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list flop [$inst getName] $repeaters]
        }
        if {![is_repeater $inst]} {
            return [list other [$inst getName] $repeaters]
        }
        lappend repeaters [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
}

read_db $::env(SCAN_LINKS_ODB)
set block [ord::get_db_block]
set out [open $::env(SCAN_LINKS_FILE) w]

# Macro outlines
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}

# Predecessor of every scan flop
set predecessor [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set scd [$inst findITerm SCD]
    set net [$scd getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no scan input"
    }
    lassign [source_of $net] kind name repeaters
    if {$kind ni {flop port}} {
        error "scan input of [$inst getName] comes from $kind $name"
    }
    dict set predecessor [$inst getName] [list $kind $name $repeaters [$net getName]]
    lappend flops [$inst getName]
}

# Successor of every flop and port
set successor [dict create]
dict for {flop entry} $predecessor {
    lassign $entry kind name
    if {[dict exists $successor $name]} {
        error "$name drives two scan inputs ([dict get $successor $name] and $flop)"
    }
    dict set successor $name $flop
}

# Chains from their scan ports
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    lassign [source_of [[$block findBTerm $out_port] getNet]] kind last out_repeaters
    if {$kind ne "flop"} {
        error "$out_port is driven by $kind $last"
    }

    # Ends of the port links: the pins on the first flop's SCD net and on the last flop's Q net
    set first [dict get $successor $in_port]
    set first_net [[[$block findInst $first] findITerm SCD] getNet]
    set in_driver [driver_of $first_net]
    if {$in_driver eq "NULL"} {
        set in_point [bterm_center [lindex [$first_net getBTerms] 0]]
    } else {
        set in_point [pin_center $in_driver]
    }
    if {![llength $out_repeaters]} {
        error "$out_port has no buffer"
    }
    set out_load [[$block findInst [lindex $out_repeaters end]] findITerm A]
    set out_point [pin_center $out_load]
    set out_pin [[$out_load getInst] getName]/A
    set rows {}
    set current $in_port
    while {[dict exists $successor $current]} {
        set flop [dict get $successor $current]
        set inst [$block findInst $flop]
        lassign [dict get $predecessor $flop] kind name repeaters scd_net
        lassign [pin_center [$inst findITerm Q]] qx qy
        lassign [pin_center [$inst findITerm SCD]] sx sy
        lappend rows "flop $flop $qx $qy $sx $sy $scd_net [join [concat - $repeaters] ,]"
        set current $flop
        if {[llength $rows] > [llength $flops]} {
            error "chain $chain loops"
        }
    }
    if {$current ne $last} {
        error "chain $chain ends at $current, but $out_port comes from $last"
    }
    puts $out "chain $chain $in_port $out_port [llength $rows] $in_point $out_point [$first_net getName] $out_pin"
    foreach row $rows {
        puts $out $row
    }
    incr chained [llength $rows]
}
close $out
if {$chained != [llength $flops]} {
    error "[llength $flops] scan flops, [expr {[llength $flops] - $chained}] of them in no chain"
}
puts "scan links: $chained flops in $::env(SCAN_CHAINS) chains written to $::env(SCAN_LINKS_FILE)"
