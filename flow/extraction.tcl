# Routed extraction as sign-off does it, one SPEF a corner
#
# Rules: the kit's OpenRCX patterns (RCX_RULES of the platform). Cut resistances per via, in
# ohms, are those that the sign-off extraction sets. Sign-off times the slow corner with maximum
# and the fast corner with minimum RC, which it writes as the nominal extraction with its
# capacitance scaled (RC_FACTOR_SLOW, RC_FACTOR_FAST in flow/config.mk) and the resistance left
# as extracted. (adjust_rc scales the extracted values from the extraction each time, not from
# the last adjustment: a factor of 0.88/1.12 after 1.12 gave 0.786 times nominal.)
#
# Used by flow/eco_extract.tcl and flow/handoff_spef.tcl. Extraction drops the detailed router's
# patches from the database in memory, so a session that extracts writes nothing but SPEF.

proc extract_corner_spefs {slow_spef fast_spef} {
    if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
        error "the platform gives no OpenRCX rules file"
    }
    set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_ohms {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "extraction: layer $layer is missing from the technology"
        }
        $tech_layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {spef factor} [list $slow_spef $::env(RC_FACTOR_SLOW) $fast_spef $::env(RC_FACTOR_FAST)] {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $spef
        puts "extraction written: $spef (capacitance x $factor)"
    }
}
