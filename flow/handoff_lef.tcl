# Abstract LEF of cpm_sync
#
# write_abstract_lef gives the pins no antenna values, so that the chip's router and antenna
# check would take every net across the macro's edge as one without gates or diffusion inside.
# Each signal pin gets here what stands on its net inside the macro, summed from the cell
# LEFs (SC_LEF and ADDITIONAL_LEFS): ANTENNAGATEAREA of the gates that it drives (with
# ANTENNAMODEL OXIDE1, the kit's only model) and ANTENNADIFFAREA of the diffusion joined to it
# (its driver for an output, any diode for an input). The wire inside the macro is not given
# (no ANTENNAPARTIALMETALAREA). scripts/handoff_check.py sums the same values again from the
# database's connections.

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Antenna areas of every cell pin, from the LEFs of the flow
# One value a pin: where a pin gives one per layer, the largest (the kit gives one, on Metal1).
proc read_antenna_lef {path} {
    set stream [open $path r]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
        set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1]; set pin "" }
            PIN { if {$macro ne ""} { set pin [lindex $words 1] } }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                if {$macro eq "" || $pin eq ""} { continue }
                set value [lindex $words 1]
                if {![string is double -strict $value]} {
                    error "$path: $line: value not understood"
                }
                set key [list [lindex $words 0] $macro $pin]
                if {![info exists ::antenna_area($key)] || $::antenna_area($key) < $value} {
                    set ::antenna_area($key) $value
                }
            }
            END {
                if {[lindex $words 1] eq $pin} { set pin "" } elseif {[lindex $words 1] eq $macro} { set macro "" }
            }
        }
    }
    close $stream
}
array unset ::antenna_area
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_antenna_lef $lef
}
puts "antenna values of [array size ::antenna_area] cell pins read"

# Sum a port's net
set block [ord::get_db_block]
array unset port_lines
set counts [dict create input 0 output 0 none 0]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getMTerm] getMaster]
        set key [list [$master getName] [[$iterm getMTerm] getName]]
        if {[info exists ::antenna_area([linsert $key 0 ANTENNAGATEAREA])]} {
            set gate [expr {$gate + $::antenna_area([linsert $key 0 ANTENNAGATEAREA])}]
        }
        if {[info exists ::antenna_area([linsert $key 0 ANTENNADIFFAREA])]} {
            set diff [expr {$diff + $::antenna_area([linsert $key 0 ANTENNADIFFAREA])}]
        }
    }
    set lines {}
    if {$diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    set name [$bterm getName]
    set port_lines($name) $lines
    if {[$bterm getIoType] eq "INPUT" && $gate <= 0} {
        error "input $name drives no gate with an antenna value inside the macro"
    }
    if {[$bterm getIoType] eq "OUTPUT" && $diff <= 0} {
        error "output $name has no driver with an antenna value inside the macro"
    }
    dict incr counts [expr {$gate > 0 ? "input" : ($diff > 0 ? "output" : "none")}]
}

# Put the values into each PIN block, after its USE line
set stream [open $::env(HANDOFF_LEF) r]
set text [split [read $stream] "\n"]
close $stream
set out {}
set pin ""
set done 0
foreach line $text {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        set pin [string map {"\\" ""} $name]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
        if {![info exists port_lines($pin)]} {
            error "LEF pin $pin is not a port of the database"
        }
        lappend out {*}$port_lines($pin)
        unset port_lines($pin)
        incr done
        set pin ""
    } elseif {[regexp {^\s*END\s+} $line]} {
        set pin ""
    }
}
if {[array size port_lines]} {
    error "ports without a LEF signal pin: [lrange [lsort [array names port_lines]] 0 5]"
}
set stream [open $::env(HANDOFF_LEF) w]
puts -nonewline $stream [join $out "\n"]
close $stream
puts "antenna values written to $done LEF pins (gate area: [dict get $counts input], diffusion only: [dict get $counts output], none: [dict get $counts none])"
