# Setup and hold slack of every signal port in OpenSTA from the hand-off views alone, for
# scripts/handoff_check.py
#
# Environment: SDC_LIBS (the corner's Liberty files, separated by spaces), SDC_NETLIST (logic
# netlist), SDC_SPEF (the corner's SPEF), SDC_FILE (hand-off SDC of a mode and corner), SDC_OUT
# (table to write). One line a port as in scripts/port_slack.tcl: name, direction, worst setup
# slack, worst hold slack (ns), "none" where no path is timed.

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design cpm_sync
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_FILE)

proc worst_slack {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

set stream [open $::env(SDC_OUT) w]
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
puts "port slack: $count ports written to $::env(SDC_OUT)"
