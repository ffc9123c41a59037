# Setup and hold slack of every signal port, flat, at one corner, for scripts/handoff_check.py
#
# Environment: PORT_ODB (final database), PORT_LIBS (the corner's Liberty files, separated by
# spaces), PORT_SPEF (extracted parasitics of that corner), PORT_SDC (constraints), PORT_OUT
# (table to write). The check writes PORT_SDC from the model's SDC with plain port delays and
# without derates, the conditions under which the hand-off timing model is written, so that the
# model's arcs and this flat timing should give the same slack.
#
# One line a port: name, direction, worst setup slack, worst hold slack (ns) of the paths that
# start at an input or end at an output; "none" where no path is timed.

foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

set stream [open $::env(PORT_OUT) w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set setup [worst_slack max -from $port]
        set hold [worst_slack min -from $port]
    } else {
        set setup [worst_slack max -to $port]
        set hold [worst_slack min -to $port]
    }
    puts $stream "$name $direction $setup $hold"
    incr count
}
close $stream
puts "port slack: $count ports written to $::env(PORT_OUT)"
