# Port budgets against the built tree, then setup and hold repair

# SDC_FILE is gone by this stage, so the path comes in CPM_SDC_FILE.
set ::clock_tree_built 1
source $::env(CPM_SDC_FILE)
estimate_parasitics -placement

# Buffer chains from placement's repair
# Setup repair can string dozens of single buffers on a side path and then fail on that path.
# Buffers that repair inserted and that drive or follow another such buffer are taken out
# before the repair here, and again after it.
source $::env(CPM_FLOW_DIR)/chain_buffers.tcl

set chained [chain_buffers]
puts "Chained repair buffers before repair: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Hold delay for the SRAMs' inputs at their pins (flow/sram_hold.tcl), before the hold repair
source $::env(CPM_FLOW_DIR)/sram_hold.tcl
sram_hold_delays $::env(HOLD_SLACK_MARGIN) sram_hold_cts
estimate_parasitics -placement

repair_timing_helper
set chained [chain_buffers]
puts "Chained repair buffers after repair: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}

# Antenna diodes at the SRAMs' input pins and at the gates that the SRAMs drive
# (flow/macro_diodes.tcl), placed with the rest before global routing
source $::env(CPM_FLOW_DIR)/macro_diodes.tcl
macro_diodes macro_diode_cts
detailed_placement
check_placement -verbose
global_connect
macro_diodes macro_diode_cts 0
