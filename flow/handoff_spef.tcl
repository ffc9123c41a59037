# Extracted parasitics of cpm_sync

read_db $::env(HANDOFF_ODB)

# Extraction needs routed wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} {
    error "$::env(HANDOFF_ODB) has no routed nets, so there is nothing to extract"
}
if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
    error "the platform gives no OpenRCX rules file"
}

# The platform's rules carry a single RC model, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach spef $::env(HANDOFF_SPEF) {
    write_spef $spef
}
