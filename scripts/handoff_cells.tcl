# Every cell of a database with its master, for scripts/handoff_check.py
#
# Environment: CELLS_ODB (the database), CELLS_FILE (the list to write).
# One line a cell: instance name, master name. Names are as the database holds them (the
# Verilog writer escapes some of them; the check compares unescaped names).

read_db $::env(CELLS_ODB)
set stream [open $::env(CELLS_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
    incr count
}
close $stream
puts "cells: $count written to $::env(CELLS_FILE)"
