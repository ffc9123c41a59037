# Removal of the buffer chains that the ECO's setup repair strings (flow/eco.tcl)
#
# eco_remove_chains takes out every buffer that chain_buffers lists and that is not in
# before_insts (a dict keyed by the names of the cells that existed before the repair). Each
# buffer's loads go back to the net that feeds it, and the buffer and its output net are
# destroyed in the database; the timer and the incremental global router follow the edits.
source $::env(CPM_FLOW_DIR)/chain_buffers.tcl

proc eco_remove_chains {before_insts} {
    set block [ord::get_db_block]
    set removed 0
    set kept 0
    foreach name [chain_buffers] {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {[dict exists $before_insts [$inst getName]]} {
            incr kept
            continue
        }
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
            incr kept
            continue
        }
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        foreach iterm $loads {
            $iterm connect $in_net
        }
        incr removed
    }
    puts "ECO chains: $removed chained repair buffers removed, $kept left (older than this stage or driving a port)"
    return $removed
}
