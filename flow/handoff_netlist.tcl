# Netlists of cpm_sync

# Liberty tells logic cells from physical-only ones
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Logic netlist, without fill, tap and other physical-only cells
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_DIR)/cpm_sync.v

# Physical netlist, every cell with its supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/cpm_sync_physical.v
