# Setup slack of the worst endpoints at one corner, on one stage's parasitics
#
# SLACK_ODB and SLACK_SDC name the database and its constraints, SLACK_TREE is 1 once the clock
# tree is built (propagated clocks and port budgets against it), SLACK_PARASITICS is placement,
# global_route or a SPEF file, SLACK_CORNER is slow or fast, SLACK_COUNT the number of endpoints
# and SLACK_TABLE the output. The flow's own wire figures (flow/layer_rc.tcl) apply to the
# estimates. Anything missing stops the script with an error and exit status 1.

foreach name {SLACK_ODB SLACK_SDC SLACK_TREE SLACK_PARASITICS SLACK_CORNER SLACK_COUNT SLACK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(SLACK_ODB)] [file tail $::env(SLACK_SDC)]
set ::clock_tree_built $::env(SLACK_TREE)
source $::env(CPM_SDC_FILE)

switch $::env(SLACK_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        if {[catch {estimate_parasitics -global_routing} message]} {
            puts "error: no global route in $::env(SLACK_ODB): $message"
            exit 1
        }
    }
    default {
        if {![file readable $::env(SLACK_PARASITICS)]} {
            puts "error: cannot read $::env(SLACK_PARASITICS)"
            exit 1
        }
        read_spef -corner $::env(SLACK_CORNER) $::env(SLACK_PARASITICS)
    }
}

# One line an endpoint: name and slack in ns
set table [open $::env(SLACK_TABLE) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -corner $::env(SLACK_CORNER) \
        -group_path_count $::env(SLACK_COUNT) -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path_end pin]]
    puts $table [format "%s %.4f" $pin [sta::time_sta_ui [$path_end slack]]]
    incr count
}
close $table
report_worst_slack -max -digits 3
puts "endpoints written: $count"
if {$count == 0} {
    puts "error: no path found"
    exit 1
}
