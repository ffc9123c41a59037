# Timing model of cpm_sync at one corner

# One corner per session
# With two corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the chip level.
if {[llength $::env(CORNERS)] != 1} {
    error "one corner per timing model, CORNERS is '$::env(CORNERS)'"
}
set model_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Stage of the database
if {![regexp {^([0-9])_} [file tail $::env(HANDOFF_ODB)] -> stage]} {
    error "$::env(HANDOFF_ODB) does not start with a flow stage number"
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
if {$routed && $spef eq ""} {
    error "$::env(HANDOFF_ODB) has $routed routed nets but no SPEF was given"
}

# Constraints
if {$stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# The functional SDC holds scan_en at 0. Release it, so that the one model carries the
# scan_en and scan_in checks that the shift mode needs at the chip level.
unset_case_analysis [get_ports scan_en]

# Parasitics
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name cpm_sync_$model_corner -cell_name cpm_sync $::env(HANDOFF_LIB)
