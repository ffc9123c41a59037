# Slack of sign-off's port paths in OpenSTA from the hand-off views alone, for
# scripts/handoff_check.py
#
# Environment: SDC_LIBS (the corner's Liberty files, separated by spaces), SDC_NETLIST (logic
# netlist), SDC_SPEF (the corner's SPEF), SDC_FILE (hand-off SDC of a mode and corner),
# SDC_PATHS (one path a line: max or min, the start port or "-", the end pin or port, separated
# by tabs), SDC_OUT (table to write). Each line of the table is the path's line with the worst
# slack (ns) of the paths from that start to that end added, or "none" where no path is timed.
# An end of "*" asks for the worst path from the start port to any end, and its end pin is
# added after the slack.

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design cpm_sync
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_FILE)

proc find_end {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports -quiet $name]
    }
    if {[llength $found] != 1} {
        error "path end $name: [llength $found] matches in the netlist"
    }
    return $found
}

set paths [open $::env(SDC_PATHS)]
set stream [open $::env(SDC_OUT) w]
set count 0
while {[gets $paths line] >= 0} {
    lassign [split $line "\t"] side start end
    set through {}
    if {$end ne "*"} {
        set through [list -to [find_end $end]]
    }
    if {$start ne "-"} {
        set port [get_ports -quiet $start]
        if {[llength $port] != 1} {
            error "path start $start is not a port"
        }
        lappend through -from $port
    }
    set found [find_timing_paths -path_delay $side -group_path_count 1 {*}$through]
    set slack [expr {[llength $found] ? [format %.4f [get_property [lindex $found 0] slack]] : "none"}]
    if {$end eq "*"} {
        set reached [expr {[llength $found] ? [get_full_name [get_property [lindex $found 0] endpoint]] : "none"}]
        puts $stream "$line\t$slack\t$reached"
    } else {
        puts $stream "$line\t$slack"
    }
    incr count
}
close $paths
close $stream
puts "port paths: $count written to $::env(SDC_OUT)"
