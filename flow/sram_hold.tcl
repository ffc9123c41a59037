# Hold delay at the SRAMs' input pins
#
# The SRAMs need about 0.22 ns of hold at their inputs at the fast corner, and their clock pins
# sit about 0.13 ns later on the tree than the registers that feed them. Left to the hold repair,
# the delay went in at the driver of a shared net: on the third pass two delay cells (1.4 ns at
# the slow corner) stood on the delay line's write-count logic between input_count and the
# SRAMs' A_WEN and A_MEN, and so also on the setup path input_count to sram_wrapped, the worst
# path after both ECO rounds (-0.391 ns). Here each SRAM input pin that misses the hold margin
# gets a delay cell of its own in front of it, so that the delay serves that pin alone; the hold
# repair that follows tops up on the pin's own net.
#
# Used by flow/post_cts.tcl and flow/eco.tcl after the SDC is read and the parasitics are
# estimated; prefix names the new cells and nets, and differs between the stages.

proc sram_hold_delays {margin prefix} {
    set inserted 0
    set skipped_setup 0
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $pin_name]
            # Tied and clock pins have no data path through them.
            set hold [get_property $pin slack_min]
            if {$hold eq "INF" || $hold eq "" || $hold >= $margin} {
                continue
            }
            # A delay cell costs up to 0.8 ns at the slow corner; a pin without that much setup
            # slack is left to the hold repair.
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup < 1.5} {
                incr skipped_setup
                continue
            }
            set cell sg13g2_dlygate4sd3_1
            if {$hold > $margin - 0.12} {
                set cell sg13g2_dlygate4sd1_1
            }
            set location [$iterm getAvgXY]
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pin \
                -location [list [ord::dbu_to_microns [lindex $location 1]] \
                    [ord::dbu_to_microns [lindex $location 2]]] \
                -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
            incr index
            incr inserted
        }
    }
    puts "SRAM hold delays: $inserted pins given a delay cell of their own,\
        $skipped_setup left to the hold repair for want of setup slack"
    return $inserted
}
