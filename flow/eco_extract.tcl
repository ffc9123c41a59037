# ECO stage, first session: parasitics of the routed database, one SPEF a corner
#
# Extraction drops the detailed router's patches from the database in memory, so it runs in a
# session of its own that writes nothing but the SPEF. The ECO session reads that file.
# Extraction as sign-off does it: flow/extraction.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc

source $::env(CPM_FLOW_DIR)/extraction.tcl
extract_corner_spefs $::env(RESULTS_DIR)/5_0_routed_slow.spef $::env(RESULTS_DIR)/5_0_routed_fast.spef
