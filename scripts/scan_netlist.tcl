# Logical netlist for the scan shift simulation

read_db $::env(SCAN_ODB)

# Physical-only masters
# Fill, decap, tap and antenna cells carry no logic, so they are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0 || [string match *ANTENNA* [$master getType]] || [string match *WELLTAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST) without [llength $physical] physical-only masters"
