# Setup slack at the Q pin of every scan flop of the start database, with its own extraction
#
# The re-stitch gives a flop a new scan successor only where its Q has slack to spare, because
# the new SCD pin and its wire load a functional net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
source $::env(CPM_FLOW_DIR)/extraction.tcl
extract_corner_spefs $::env(RESULTS_DIR)/5_0_start_slow.spef $::env(RESULTS_DIR)/5_0_start_fast.spef

set ::clock_tree_built 1
source $::env(CPM_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_0_start_$corner.spef
}
report_worst_slack -max -digits 3

set table [open $::env(ECO_SLACK) w]
puts $table "# setup slack at Q (ns), functional mode, worst corner; written by eco/flop_slack.tcl"
set count 0
foreach pin [get_pins -hierarchical */Q] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    puts $table "[$inst getName] [get_property $pin slack_max]"
    incr count
}
close $table
puts "ECO slack: $count scan flops written to $::env(ECO_SLACK)"
