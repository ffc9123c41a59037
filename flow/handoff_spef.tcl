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
# One SPEF a corner, extracted as sign-off does it (flow/extraction.tcl); HANDOFF_SPEF lists
# the slow corner's file, then the fast one's.
if {[llength $::env(HANDOFF_SPEF)] != 2} {
    error "HANDOFF_SPEF must name the slow and the fast corner's SPEF"
}
source $::env(CPM_FLOW_DIR)/extraction.tcl
extract_corner_spefs {*}$::env(HANDOFF_SPEF)
