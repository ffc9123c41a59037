# Netlists of cpm_sync

# Liberty tells logic cells from physical-only ones
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Logic netlist, without fill, tap and other physical-only cells
# Antenna diodes stay in. The SPEF connects their pins to signal nets, and a timer that reads
# the netlist without them drops that capacitance (27 ps of setup slack on scan_out[5]).
set removed {}
foreach name [find_physical_only_masters] {
    if {![has_signal_pins [[ord::get_db] findMaster $name]]} {
        lappend removed $name
    }
}
write_verilog -remove_cells $removed $::env(HANDOFF_DIR)/cpm_sync.v

# Physical netlist, every cell with its supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/cpm_sync_physical.v
