# Placed timing at both corners, from placement parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup is worst at the slow corner, hold at the fast one
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
    > $::env(REPORTS_DIR)/3_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_place_drv.rpt
