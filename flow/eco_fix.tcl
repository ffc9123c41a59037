# ECO fix stage: targeted edits on the last ECO round's routed database
#
# The three ECO rounds repair timing and the limits that the resizer judges. On the release run
# sign-off then found three items that no round touches: a clock buffer over its fanout limit
# (clkbuf_0_u_timing_filter/product_clk, 16 loads against 8), a register clock pin hanging off a
# trunk net 180 um from its driver (u_delay_line/chain[1][20], 221 ps of slew at the slow
# corner against 150), and an SRAM output 0.92 fF over its load limit after the third round's
# resizing (u_sram_even A_DOUT[26], 64.92 fF against 64). This session, run as the variant
# "fix" and again as "fix2" on the first run's routed result, makes only these kinds of edits,
# each found by rule:
#  - a clock net whose driver, or a data net whose buffer, has more loads than
#    ECO_FIX_CLOCK_FANOUT is split: a copy of the driver takes the half of the loads that lie
#    east of the median, at their centroid;
#  - a register clock pin whose slew at the slow corner exceeds ECO_FIX_CLOCK_SLEW gets a clock
#    buffer of its own next to the pin;
#  - an SRAM output whose load exceeds ECO_FIX_MACRO_LOAD_PF gets a buffer just
#    outside the macro (as in the ECO rounds, with a margin, since the rounds' own extraction
#    read that pin under its limit);
#  - a cell on a setup path short of ECO_FIX_SETUP_MARGIN on the routed extraction that has no
#    larger size and drives more than ECO_FIX_DRIVE_LOAD_PF gets a buffer next to it;
#  - each cell on a setup path short of ECO_FIX_SETUP_MARGIN on the routed extraction tries
#    the next larger size, which stays where it helps;
#  - a register still short of that margin after the sizing, whose outputs and hold have margin,
#    gets a clock buffer of its own;
#  - a register that launches a path still short, whose input and hold have margin, takes its
#    clock from the input of its clock buffer;
#  - a driver over its capacitance limit on the routed extraction takes the next larger size;
# then hold repair, and the ECO rounds' legalisation, rerouting, antenna and fill steps.
#
# Everything from loading the database to the incremental global route, and from the
# legalisation on, is the same as in flow/eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CPM_FLOW_DIR)/row_fill.tcl
load_design 5_0_routed.odb 5_0_routed.sdc
set block [ord::get_db_block]

# New cells and nets are named after the variant ("eco_fix_*" and "*_split" in the first fix
# round, "eco_fix2_*" and "*_split2" in the second), so that a round adds no name that an
# earlier round used
set ::fix_prefix eco_$::env(FLOW_VARIANT)
set ::split_suffix [string map {eco_fix _split} $::fix_prefix]

set ::clock_tree_built 1
source $::env(CPM_SDC_FILE)
set_propagated_clock [all_clocks]

# State before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc signal_net {net} {
    expr {[$net getSigType] ni {POWER GROUND}}
}

set before_insts [dict create]
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set before_insts [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set before_nets [$net getName] [net_signature $net]
    }
}
puts "ECO state: [dict size $before_insts] cells, [llength $fillers] filler and decap cells,\
    [dict size $before_nets] signal nets"

# Filler and decap cells out before any parasitics are estimated or read. Removing the
# decaps edits their supply nets, and the estimator refuses a repair (EST-0104, inconsistent
# parasitics state) while such edits are pending from before the estimate.
remove_fillers

# Placement estimates first, so that nets that the repair touches are estimated again; the
# routed extraction then replaces them on every net that the SPEF names.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_0_routed_$corner.spef
}

set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin $::env(ECO_HOLD_MARGIN)

# Slew, capacitance and fanout violators as report_check_types lists them. (The STA's own
# violation counters crashed in this build, in its fanout check.)
proc eco_violations {label} {
    set file $::env(REPORTS_DIR)/eco_[string map {" " _} $label]_drv.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set stream [open $file]
    set violated 0
    while {[gets $stream line] >= 0} {
        if {[string match "*(VIOLATED)*" $line]} {
            incr violated
        }
    }
    close $stream
    return "$violated pins over a slew, capacitance or fanout limit ($file)"
}

proc eco_report {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    puts "ECO $label: [eco_violations $label]"
}
eco_report "before repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

global_route -start_incremental


# Targeted edits: SRAM outputs first, through the resizer, then the clock edits in the
# database
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM outputs near their load limit
proc net_load {net_name} {
    sta::redirect_string_begin
    report_net -digits 6 $net_name
    set text [sta::redirect_string_end]
    # One figure, or the smallest and largest of rise and fall ("0.064851-0.064916")
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "ECO fix: no total capacitance in report_net of $net_name"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}
proc macro_load_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} {
                continue
            }
            set load [net_load [get_full_name $net]]
            if {$load > $::env(ECO_FIX_MACRO_LOAD_PF)} {
                puts "ECO fix: [get_full_name $pin] drives [format %.5f $load] pF (threshold $::env(ECO_FIX_MACRO_LOAD_PF))"
                lappend pins $pin
            }
        }
    }
    return $pins
}
set load_buffers 0
foreach pin [macro_load_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$box yMax]} {
        set y [expr {[$inst_box yMin] / double($dbu) - 6.0}]
    } else {
        set y [expr {[$inst_box yMax] / double($dbu) + 6.0}]
    }
    insert_buffer -buffer_cell $::env(ECO_MACRO_BUFFER) -net [get_nets -of_objects $pin] \
        -location [list $x $y] -buffer_name ${::fix_prefix}_macro_output_buffer_$load_buffers -net_name ${::fix_prefix}_macro_output_net_$load_buffers
    incr load_buffers
}
puts "ECO fix: $load_buffers buffers put at SRAM outputs near their load limit"

# Next larger drive strength of a cell, or "" if it has none
proc larger_master {master} {
    set name [$master getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family size]
        || [regexp {(fill|decap|tie|antenna|lgcp|ebufn|einvn)} $family]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size} {
            set larger [[ord::get_db] findMaster ${family}_$next]
            if {$larger ne "NULL"} {
                return $larger
            }
        }
    }
    return ""
}

# Weak drivers of long routed wires
# A round times the nets that it buffers on placement estimates and then takes its buffer
# chains out again, so a wire that the router detours reads short in the round and comes back
# long after it. On the carry-save CORDIC layout u_delay_line/_4797_, an o21ai_1 with no larger
# size, drove 0.112 pF of routed wire at the start of the second and the third round (-0.657
# ns both times). A cell on a setup path short of ECO_FIX_SETUP_MARGIN that has no larger size
# and drives more than ECO_FIX_DRIVE_LOAD_PF on the routed extraction gets a buffer next to it
# that takes its loads, if the cell is weaker than the buffer. The paths are read out before
# any edit.
set drive_candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $::env(ECO_FIX_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            lappend drive_candidates [get_full_name $pin]
        }
    }
}
# Only cells weaker than the buffer
regexp {_([0-9]+)$} $::env(ECO_FIX_DRIVE_BUFFER) -> drive_buffer_size
set drive_pins {}
foreach name [lsort -unique $drive_candidates] {
    set pin [get_pins $name]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [larger_master $master] ne ""
        || ![regexp {_([0-9]+)$} [$master getName] -> size] || $size >= $drive_buffer_size} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
        continue
    }
    set load [net_load [get_full_name $net]]
    if {$load > $::env(ECO_FIX_DRIVE_LOAD_PF)} {
        puts "ECO fix: $name ([$master getName]) drives [format %.5f $load] pF on a short setup path"
        lappend drive_pins $name
    }
}
set drive_buffers 0
foreach name $drive_pins {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(ECO_FIX_DRIVE_BUFFER) -net [get_nets -of_objects $pin] \
        -location [list $x $y] -buffer_name ${::fix_prefix}_drive_buffer_$drive_buffers -net_name ${::fix_prefix}_drive_net_$drive_buffers
    incr drive_buffers
}
puts "ECO fix: $drive_buffers buffers put after weak drivers of long wires"



# Drivers over their fanout limit
# The kind is CLOCK for every clock driver, or SIGNAL for buffers on data nets, which the
# antenna repair at the end of a round can take over the limit with its diodes (release 2.1:
# fanout33361 with 10 loads after the third round).
proc split_drivers {limit kind} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne $kind || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
        if {$driver eq "NULL" || [llength $loads] <= $limit} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {$kind eq "SIGNAL" && ![string match sg13g2_buf_* [$master getName]]} {
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set moved [lrange $loads [expr {[llength $loads] / 2}] end]
        set copy_name "[$inst getName]$::split_suffix"
        set copy [odb::dbInst_create $block $master $copy_name]
        set copy_net [odb::dbNet_create $block "[$net getName]$::split_suffix"]
        $copy_net setSigType $kind
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm X] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $moved {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
        }
        $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $copy setPlacementStatus PLACED
        puts "ECO fix: [$inst getName] drove [llength $loads] [string tolower $kind] loads; $copy_name takes [llength $moved]"
        incr split
    }
    return $split
}
puts "ECO fix: [split_drivers $::env(ECO_FIX_CLOCK_FANOUT) CLOCK] clock drivers split"
puts "ECO fix: [split_drivers $::env(ECO_FIX_CLOCK_FANOUT) SIGNAL] data buffers split"

# Register clock pins with a slow edge
set clock_buffers 0
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_FIX_CLOCK_SLEW)} {
        lappend slow_pins [list [sta::sta_to_db_pin $pin] [get_full_name $pin] $slew]
    }
}
set block [ord::get_db_block]
set clock_master [[ord::get_db] findMaster $::env(ECO_FIX_CLOCK_BUFFER)]
foreach entry $slow_pins {
    lassign $entry iterm pin_name slew
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $clock_master ${::fix_prefix}_clock_buffer_$clock_buffers]
    set buffer_net [odb::dbNet_create $block ${::fix_prefix}_clock_net_$clock_buffers]
    $buffer_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "ECO fix: $pin_name had [format %.3f $slew] ns of slew; ${::fix_prefix}_clock_buffer_$clock_buffers drives it"
    incr clock_buffers
}
puts "ECO fix: $clock_buffers register clock pins given a buffer of their own"

# Setup paths that the rounds leave short
# A round times the nets that it changes on placement estimates. On the release 2.0 run those
# read the interpolator's long fan-out into the first squaring about 0.3 ns short, so its paths
# came back failing after every round (-0.751, -0.410, -0.254 ns). Here each cell on a path
# short of ECO_FIX_SETUP_MARGIN, flip-flops included, tries the next larger size, timed on the
# routed extraction, whose wires a new size leaves as they are. The paths are found again after
# each pass, up to ECO_FIX_SIZING_PASSES times.

# A new size stays only where it raises the worst slack, or the total negative slack without
# lowering the worst, since a larger cell also loads its own driver more.
# Both in ns; the STA returns seconds.
proc worst_setup_slack {} {
    return [expr {[sta::worst_slack_cmd max] * 1e9}]
}

proc total_setup_slack {} {
    return [expr {[sta::total_negative_slack_cmd max] * 1e9}]
}

set setup_margin $::env(ECO_FIX_SETUP_MARGIN)
set sized_cells 0
for {set pass 1} {$pass <= $::env(ECO_FIX_SIZING_PASSES)} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack]
    if {[llength $paths] == 0} {
        break
    }
    # The paths are read out before any swap, since a swap frees what they point to
    set candidates {}
    set seen [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![dict exists $seen [$inst getName]] && [larger_master [$inst getMaster]] ne ""} {
                dict set seen [$inst getName] 1
                lappend candidates $inst
            }
        }
    }
    set before [worst_setup_slack]
    set kept 0
    foreach inst $candidates {
        set master [$inst getMaster]
        set slack [worst_setup_slack]
        set total [total_setup_slack]
        $inst swapMaster [larger_master $master]
        set new_slack [worst_setup_slack]
        if {$new_slack > $slack + 0.001 || ($new_slack >= $slack && [total_setup_slack] > $total + 0.001)} {
            incr kept
        } else {
            $inst swapMaster $master
        }
    }
    puts "ECO fix: sizing pass $pass, [llength $paths] endpoints short of $setup_margin ns, worst [format %.3f $before] -> [format %.3f [worst_setup_slack]], $kept of [llength $candidates] cells made larger"
    incr sized_cells $kept
    if {$kept == 0} {
        break
    }
}
puts "ECO fix: $sized_cells cells made larger on short setup paths"
eco_report "after setup path sizing"

# Registers still short of setup take their clock later
# Where sizing leaves a register's setup short of ECO_FIX_SETUP_MARGIN, its clock pin gets a
# clock buffer of its own,
# which moves its capture edge later by the buffer's delay. Only registers whose own outputs
# have ECO_FIX_SKEW_OUTPUT_SLACK of setup slack and whose inputs have ECO_FIX_SKEW_HOLD_SLACK
# of hold slack are moved, so that the later edge costs no other path its margin.
# The endpoints are read out before any slack query, which frees what the paths point to
# A register still short after a pass can take a further buffer in the next, up to
# ECO_FIX_SKEW_PASSES buffers, each pass judged again on the edges that the last one moved.
set skew_targets {}
set skew_buffers 0
for {set pass 1} {$pass <= $::env(ECO_FIX_SKEW_PASSES)} {incr pass} {
    set skew_endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
        lappend skew_endpoints [get_full_name [get_property $path endpoint]]
    }
    set pass_targets {}
    foreach endpoint $skew_endpoints {
        set pin [get_pins $endpoint]
        set name [get_full_name [$pin instance]]
        set clock_pin [get_pins -quiet $name/CLK]
        set output_pin [get_pins -quiet $name/Q]
        if {[llength $clock_pin] != 1 || [llength $output_pin] != 1 || $name in $pass_targets} {
            continue
        }
        set output_slack [get_property $output_pin slack_max]
        set hold_slack [get_property $pin slack_min]
        if {$output_slack ne "" && $output_slack > $::env(ECO_FIX_SKEW_OUTPUT_SLACK)
            && $hold_slack ne "" && $hold_slack > $::env(ECO_FIX_SKEW_HOLD_SLACK)} {
            lappend pass_targets $name
        }
    }
    if {[llength $pass_targets] == 0} {
        break
    }
    foreach name $pass_targets {
        set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set buffer [odb::dbInst_create $block $clock_master ${::fix_prefix}_skew_buffer_$skew_buffers]
        set buffer_net [odb::dbNet_create $block ${::fix_prefix}_skew_net_$skew_buffers]
        $buffer_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm connect $buffer_net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "ECO fix: $name short of setup; ${::fix_prefix}_skew_buffer_$skew_buffers drives its clock pin (pass $pass)"
        incr skew_buffers
    }
    lappend skew_targets {*}$pass_targets
}
set skew_targets [lsort -unique $skew_targets]
puts "ECO fix: [llength $skew_targets] registers short of setup given a later clock, $skew_buffers buffers"

# Registers that launch the paths still short take their clock earlier
# On the carry-save CORDIC layout the first-direction select registers launch the CORDICs'
# worst paths, and the registers at their ends have no output slack for a later clock. A
# launching register whose clock comes from a buffer on a clock net moves its clock pin to that
# buffer's input net, which launches it earlier by the buffer's delay. It moves only if its
# input keeps ECO_FIX_SETUP_MARGIN of setup slack and its outputs ECO_FIX_SKEW_HOLD_SLACK of
# hold slack after the shift, if the buffer's input net stays within ECO_FIX_CLOCK_FANOUT
# loads, and if the move raises the worst setup slack or the total without lowering the worst.
set launch_registers {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        lappend launch_registers [get_full_name [$start instance]]
    }
}
set early_clocks 0
foreach name [lsort -unique $launch_registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    set data_pin [get_pins -quiet $name/D]
    set output_pin [get_pins -quiet $name/Q]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1 || [llength $output_pin] != 1 || $name in $skew_targets} {
        continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} {
        continue
    }
    set parent_loads 0
    foreach other [$parent getITerms] {
        if {[$other isInputSignal]} {
            incr parent_loads
        }
    }
    set buffer_input [get_pins [[$driver getInst] getName]/A]
    set shift_max [expr {[get_property $clock_pin arrival_max_rise] - [get_property $buffer_input arrival_max_rise]}]
    set shift_min [expr {[get_property $clock_pin arrival_min_rise] - [get_property $buffer_input arrival_min_rise]}]
    set setup_left [expr {[get_property $data_pin slack_max] - $shift_max}]
    set hold_left [expr {[get_property $output_pin slack_min] - $shift_min}]
    if {$parent_loads >= $::env(ECO_FIX_CLOCK_FANOUT) || $setup_left < $setup_margin
        || $hold_left < $::env(ECO_FIX_SKEW_HOLD_SLACK)} {
        continue
    }
    set slack [worst_setup_slack]
    set total [total_setup_slack]
    $iterm disconnect
    $iterm connect $parent
    set new_slack [worst_setup_slack]
    if {$new_slack > $slack + 0.001 || ($new_slack >= $slack && [total_setup_slack] > $total + 0.001)} {
        puts "ECO fix: $name launches short paths; its clock pin moves to [$parent getName], [format %.3f $shift_max] ns earlier, worst [format %.3f $slack] -> [format %.3f $new_slack]"
        incr early_clocks
    } else {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "ECO fix: $early_clocks registers launching short paths given an earlier clock"

# Drivers over their capacitance limit
# A round judges capacitance with its margin on its own estimates and can leave a driver a
# few femtofarads over on the routed extraction (release 2.0: u_tx_port/place25516, 305.6 fF
# against 300). Such a driver takes the next larger size, which allows more.
set cap_resized 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set file $::env(REPORTS_DIR)/eco_fix_capacitance_$pass.rpt
    report_check_types -max_capacitance -violators > $file
    set drivers {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
            lappend drivers [sta::sta_to_db_inst [$pin instance]]
        }
    }
    close $stream
    set swapped 0
    foreach inst [lsort -unique $drivers] {
        set larger [larger_master [$inst getMaster]]
        if {$larger ne ""} {
            puts "ECO fix: [$inst getName] over its capacitance limit, [[$inst getMaster] getName] -> [$larger getName]"
            $inst swapMaster $larger
            incr swapped
        }
    }
    incr cap_resized $swapped
    if {$swapped == 0} {
        break
    }
}
puts "ECO fix: $cap_resized drivers over their capacitance limit made larger"

# Parasitics again after the database edits, then hold
# The clock edits above are database edits, after which the estimator refuses a repair
# (EST-0104) until the parasitics are built again: placement estimates for every net, then the
# routed extraction for every net that it names, as at the start of the session.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_0_routed_$corner.spef
}
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose} message]} {
    puts "ECO fix: hold repair did not run: $message"
}
eco_report "after the targeted edits and hold repair"

# Antenna diodes for the SRAM pins and the gates driven by SRAMs that the edits above gave a
# new net or added (flow/macro_diodes.tcl); legalised with the other new cells
source $::env(CPM_FLOW_DIR)/macro_diodes.tcl
macro_diodes macro_diode_$::env(FLOW_VARIANT)

# Legalise only what the repair created or resized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $before_insts $name] 0]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
eco_report "after legalisation"
macro_diodes macro_diode_check 0

# What changed
set changed {}
set new_cells 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        lappend changed $inst
        incr new_cells
        continue
    }
    lassign [dict get $before_insts $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed $inst
        incr resized
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend changed $inst
        incr moved
    }
}
set removed 0
dict for {name state} $before_insts {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "ECO cells: $new_cells new, $resized resized, $moved moved, $removed removed"

set reroute [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
        dict set reroute $name $net
    }
}
set destroyed 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO nets: [dict size $reroute] with changed pins or moved cells, $destroyed wires destroyed"

# Decaps back where no changed cell stands; their Metal1 was there when the design was routed.
# Filler cells carry only the supply rails, so they come back after routing, in every gap
# (fill_rows), when the antenna repair has had the free sites for its diodes. (The flow's
# filler_placement does not see fillers that are already placed, so it is not used here.)
set taken [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set restored 0
set dropped 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    if {![string match "sg13g2_decap_*" $master_name]} {
        continue
    }
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span lo hi
            if {$x < $hi && $lo < $x_max} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "ECO decaps: $restored put back, $dropped displaced by changed cells"

check_placement -verbose
global_connect

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route with the flow's own arguments
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log] $additional_args]
detailed_route {*}$route_args

# Antenna repair, each round with a detailed route. The counter lives in a procedure: at the
# top level it was gone after check_antennas had found violations ("can't read
# antenna_rounds: no such variable"), which stopped a run after its detailed route.
proc eco_antenna_repair {route_args max_rounds} {
    for {set round 0} {$round < $max_rounds} {incr round} {
        set result [check_antennas]
        puts "ECO antenna round $round: check_antennas returned '$result'"
        if {[string is integer -strict $result] && $result == 0} {
            return $round
        }
        repair_antennas
        detailed_route {*}$route_args
    }
    return $round
}
puts "ECO antenna repair: [eco_antenna_repair $route_args $::env(ECO_ANTENNA_ROUNDS)] rounds"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "ECO: design has unrouted nets"
}

puts "ECO fillers: [fill_rows $block $::env(ECO_FILL_CELLS) ECO_FILLER] filler cells placed in the free sites"
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "ECO written: $::env(RESULTS_DIR)/5_route.odb"
