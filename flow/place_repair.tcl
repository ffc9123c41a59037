# Setup repair on placement parasitics, before legalization

# Sizing and buffering here leave the clock tree stage a short list of paths. Hold waits
# for the tree.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -verbose
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Buffer chains
# The repair strings single buffers one after another on side paths, and legalization then
# leaves such a chain on the worst path (-0.74 ns behind 40 of them). Every repair buffer that
# drives or follows another one is taken out again.
source $::env(CPM_FLOW_DIR)/chain_buffers.tcl
set chained [chain_buffers]
puts "Chained repair buffers: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
