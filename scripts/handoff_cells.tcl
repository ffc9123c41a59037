# Every cell of a database with its master, and every cell pin on a port's net, for
# scripts/handoff_check.py
#
# Environment: CELLS_ODB (the database), CELLS_FILE (the cell list to write), PORTS_FILE (the
# port connections to write).
# CELLS_FILE: one line a cell, instance name and master name. Names are as the database holds
# them (the Verilog writer escapes some of them; the check compares unescaped names).
# PORTS_FILE: one line a signal port, its name and direction, then master/pin of each cell pin
# on its net.

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set stream [open $::env(CELLS_FILE) w]
set count 0
foreach inst [$block getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
    incr count
}
close $stream
puts "cells: $count written to $::env(CELLS_FILE)"

set stream [open $::env(PORTS_FILE) w]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[[$iterm getMTerm] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
    puts $stream "[$bterm getName] [$bterm getIoType] [join [lsort $pins] " "]"
    incr count
}
close $stream
puts "ports: $count written to $::env(PORTS_FILE)"
