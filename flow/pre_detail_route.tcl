# Before detailed routing: decap cells in the gaps of the rows
#
# Placed before detailed routing, their Metal1 is an obstruction that the router keeps clear
# of; placed after it, they break Metal1 spacing to the wires (rule M1.b). Gaps narrower than
# a decap stay free for the diodes of the antenna repair after routing, and the ECO stage
# fills what is left with filler cells.
source $::env(CPM_FLOW_DIR)/row_fill.tcl
puts "Decap cells placed: [fill_rows [ord::get_db_block] {sg13g2_decap_8 sg13g2_decap_4} DECAP]"
check_placement -verbose
global_connect
