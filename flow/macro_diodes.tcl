# Antenna diodes at the SRAMs' input pins and at the gates that the SRAMs drive
#
# An SRAM's input gates lie inside the macro, behind the macro's own Metal1 and Metal2 wire
# (the LEFs give up to 70 of the limit of 200 on Metal2 for it), and a net that reaches the pin
# on a higher metal than the one that joins its driver charges them unprotected while that
# metal is made. The same holds for a gate that an SRAM output drives: the output's driver
# lies inside the macro and joins the net only from the pin's Metal2. The KLayout antenna
# check of the GDS (scripts/antenna_strict.sh) measures these nets with the gates and wire
# inside the macros; the flow's check_antennas reads the macros' LEF values instead. So every
# SRAM input pin, clock and tied pins included, gets an sg13g2_antennanp of its own just
# outside the macro's halo beside the pin, and every cell input that an SRAM output drives
# gets one beside the cell.
#
# The procedure can run again after any netlist edit: a pin or gate keeps a diode of the same
# net that stands within reach of it (MACRO_DIODE_PIN_REACH um, counted in x plus y, of the
# pin's target place outside the halo; MACRO_DIODE_GATE_REACH um of the gate's cell), each
# diode serving one pin or gate, and only those without one get a new diode. New diodes stand
# at their target places unlegalised: the caller runs detailed_placement and global_connect.
# prefix names the new cells and differs between the stages.
#
# Used by flow/post_cts.tcl (before global routing) and by flow/eco.tcl and flow/eco_fix.tcl
# (after their last netlist edit, before legalisation).

proc macro_diode_reach {} {
    return [list $::env(MACRO_DIODE_PIN_REACH) $::env(MACRO_DIODE_GATE_REACH)]
}

# Target place of a pin's diode: the pin's position, moved out past the macro edge nearest
# to it by the halo and half a row, on the side away from the macro
proc macro_diode_pin_target {iterm dbu} {
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set out [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
    set gaps [list \
        [list [expr {$y - [$inst_box yMin]}] south] \
        [list [expr {[$inst_box yMax] - $y}] north] \
        [list [expr {$x - [$inst_box xMin]}] west] \
        [list [expr {[$inst_box xMax] - $x}] east]]
    switch [lindex [lsort -integer -index 0 $gaps] 0 1] {
        south { set y [expr {[$inst_box yMin] - $out}] }
        north { set y [expr {[$inst_box yMax] + $out}] }
        west { set x [expr {[$inst_box xMin] - $out}] }
        east { set x [expr {[$inst_box xMax] + $out}] }
    }
    return [list $x $y]
}

proc macro_diode_is_diode {inst} {
    expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}
}

# Returns the number of pins and gates without a diode within reach. With create 1 each of them
# gets a new diode; with create 0 nothing changes (the check after legalisation).
proc macro_diodes {prefix {create 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 9101 "macro_diodes: no master sg13g2_antennanp"
    }
    lassign [macro_diode_reach] pin_reach gate_reach
    set pin_reach [expr {round($pin_reach * $dbu)}]
    set gate_reach [expr {round($gate_reach * $dbu)}]

    # What needs a diode: {net name, key, target x, target y, reach}, in name order, since
    # handles are memory addresses that move from run to run
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    set needs {}
    set pins 0
    set gates 0
    foreach entry [lsort -index 0 $macros] {
        set macro [lindex $entry 1]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                lassign [macro_diode_pin_target $iterm $dbu] x y
                lappend needs [list [$net getName] "[$macro getName]/[[$iterm getMTerm] getName]" $x $y $pin_reach]
                incr pins
            } elseif {$io eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    if {[[$inst getMaster] isBlock] || [macro_diode_is_diode $inst]
                        || [[$sink getMTerm] getIoType] ne "INPUT"} {
                        continue
                    }
                    set box [$inst getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    lappend needs [list [$net getName] "[$inst getName]/[[$sink getMTerm] getName]" $x $y $gate_reach]
                    incr gates
                }
            }
        }
    }
    set needs [lsort -index 1 $needs]

    # Diodes already there, by net, the nearest within reach, each serving one pin or gate
    set claimed [dict create]
    set missing {}
    set farthest 0
    foreach need $needs {
        lassign $need net_name key x y reach
        set net [$block findNet $net_name]
        set best ""
        set best_name ""
        set best_distance 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![macro_diode_is_diode $inst] || [dict exists $claimed $name]} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance > $reach} {
                continue
            }
            if {$best eq "" || $distance < $best_distance
                    || ($distance == $best_distance && [string compare $name $best_name] < 0)} {
                set best $inst
                set best_name $name
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            dict set claimed $best_name $key
            set farthest [expr {max($farthest, $best_distance)}]
        } else {
            lappend missing $need
        }
    }
    if {!$create} {
        foreach need $missing {
            puts "Macro diode check: no diode within reach of [lindex $need 1] (net [lindex $need 0])"
        }
        puts "Macro diode check: $pins SRAM input pins and $gates gates driven by SRAM outputs,\
            [dict size $claimed] with a diode of their own (the farthest\
            [format %.1f [expr {$farthest / double($dbu)}]] um from its target place), [llength $missing] without"
        return [llength $missing]
    }

    # New diodes for the rest
    set index 0
    set width [$master getWidth]
    set height [$master getHeight]
    foreach need $missing {
        lassign $need net_name key x y reach
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        [$inst findITerm A] connect [$block findNet $net_name]
        $inst setOrient R0
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
    puts "Macro diodes ($prefix): $pins SRAM input pins and $gates gates driven by SRAM outputs,\
        [dict size $claimed] kept their diode, [llength $missing] new diodes"
    return [llength $missing]
}
