# Port budgets against the built tree, then setup and hold repair

# SDC_FILE is gone by this stage, so the path comes in CPM_SDC_FILE.
set ::clock_tree_built 1
source $::env(CPM_SDC_FILE)
estimate_parasitics -placement

# Buffer chains from placement's repair
# Setup repair can string dozens of single buffers on a side path and then fail on that path
# (a lane's window adder read -0.74 ns behind 40 of them). Buffers that repair inserted and that
# drive or follow another such buffer are taken out before the repair here.
proc repair_chain_buffers {} {
    set chained {}
    foreach inst [get_cells -hierarchical *rebuffer*] {
        set name [get_full_name $inst]
        set input [get_nets -of_objects [get_pins $name/A]]
        set output [get_nets -of_objects [get_pins $name/X]]
        set neighbours [concat [get_pins -of_objects $input -filter "direction==output"] \
            [get_pins -of_objects $output -filter "direction==input"]]
        foreach pin $neighbours {
            if {[string match *rebuffer* [get_full_name [get_cells -of_objects $pin]]]} {
                lappend chained $name
                break
            }
        }
    }
    return $chained
}

set chained [repair_chain_buffers]
puts "Chained repair buffers before repair: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
report_worst_slack -max -digits 3

repair_timing_helper
puts "Chained repair buffers after repair: [llength [repair_chain_buffers]]"
detailed_placement
check_placement -verbose
global_connect
