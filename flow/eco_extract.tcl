# ECO stage, first session: parasitics of the routed database, one SPEF a corner
#
# Extraction drops the detailed router's patches from the database in memory, so it runs in a
# session of its own that writes nothing but the SPEF. The ECO session reads that file.
# Rules: the kit's OpenRCX patterns (RCX_RULES of the platform). Cut resistances per via, in
# ohms, are those that the sign-off extraction sets, so that the repair sees the same via
# resistance as sign-off does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc

set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        error "ECO extraction: layer $layer is missing from the technology"
    }
    $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Sign-off times the slow corner with maximum and the fast corner with minimum RC, which it
# writes as the nominal extraction with its capacitance scaled (RC_FACTOR_SLOW, RC_FACTOR_FAST
# in flow/config.mk) and the resistance left as extracted. One SPEF a corner, each scaled
# from the nominal extraction. (adjust_rc scales the
# extracted values from the extraction each time, not from the last adjustment: a factor of
# 0.88/1.12 after 1.12 gave 0.786 times nominal.)
foreach {corner factor} [list slow $::env(RC_FACTOR_SLOW) fast $::env(RC_FACTOR_FAST)] {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/5_0_routed_$corner.spef
    puts "ECO extraction written: $::env(RESULTS_DIR)/5_0_routed_$corner.spef (capacitance x $factor)"
}
