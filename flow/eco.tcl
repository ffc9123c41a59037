# ECO stage, second session: last repairs on the routed database
#
# Input: the routed database of the base variant, copied here as 5_0_routed.odb, and the SPEF
# that flow/eco_extract.tcl wrote from it. Output: 5_route.odb and 5_route.sdc of this variant,
# from which the flow's finishing steps (density fill, final report, GDS) run unchanged.
#
# One round:
#  1. Filler and decap cells out (before any parasitics exist, see below). Port budgets
#     against the routed tree (the SDC is read again), routed parasitics from the SPEF for
#     every net, placement estimates for the nets that the repair creates or changes.
#  2. Electrical repair (slew, capacitance), setup and hold repair with margins, buffers at
#     macro inputs that still miss their slew limit, then the repair's buffer chains out.
#  3. Unchanged cells LOCKED while the new and resized cells are legalised, so that nothing
#     else moves.
#  4. The wires of every net whose pins changed or moved are destroyed; the fillers and decaps
#     that were there before are put back wherever no changed cell stands, and the remaining
#     gaps get filler cells. Decaps go back only to their old places, whose metal the router
#     already avoided.
#  5. Incremental global route, detailed route and antenna repair.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CPM_FLOW_DIR)/row_fill.tcl
load_design 5_0_routed.odb 5_0_routed.sdc
set block [ord::get_db_block]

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

# Repairs
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "after electrical repair"
# Pin swaps and buffer removal are left out: a swap moves a connection without changing any
# cell, and removing a buffer makes the global router merge two nets' routes, which stopped
# with GRT-0703 on the routed database.
# ECO_SETUP_SKIP_BUFFERING: set by the Makefile when a round's session stopped in this repair
# with RSZ-0074 (a net whose global route the resizer could not turn into a buffer tree; the
# release run's second round stopped so on a CORDIC net). The session then runs again with
# sizing, cloning and load splitting only.
set setup_flags {-skip_pin_swap -skip_buffer_removal}
if {[info exists ::env(ECO_SETUP_SKIP_BUFFERING)] && $::env(ECO_SETUP_SKIP_BUFFERING)} {
    lappend setup_flags -skip_buffering
    puts "ECO: setup repair without rebuffering (ECO_SETUP_SKIP_BUFFERING)"
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) \
    {*}$setup_flags -verbose
eco_report "after setup repair"

# Hold delay for the SRAMs' inputs at their pins (flow/sram_hold.tcl), before the hold repair
source $::env(CPM_FLOW_DIR)/sram_hold.tcl
sram_hold_delays $eco_hold_margin sram_hold_$::env(FLOW_VARIANT)
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
eco_report "after hold repair"

# Macro inputs that still miss their slew limit
# The SRAMs allow 0.595 ns at an input, the cells 2.5 ns. Where a long wire still gives a
# macro input a slower edge, a buffer next to the pin drives it alone, so the long wire ends
# at a cell's input instead. (repair_design judges such a net by its own wire estimate, which
# is far below the routed extraction here, and leaves it.)
proc macro_slew_pins {} {
    set file $::env(REPORTS_DIR)/eco_macro_slew.rpt
    report_check_types -max_slew -violators > $file
    set pins {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
            continue
        }
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock]} {
            lappend pins [list [get_full_name $pin] $pin]
        }
    }
    close $stream
    # Sorted by name, since a pin handle is a memory address that moves from run to run
    return [lmap entry [lsort -unique -index 0 $pins] {lindex $entry 1}]
}
set slew_buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin [macro_slew_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    # Just outside the macro edge nearest the pin
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$box yMax]} {
        set y [expr {[$inst_box yMin] / double($dbu) - 6.0}]
    } else {
        set y [expr {[$inst_box yMax] / double($dbu) + 6.0}]
    }
    insert_buffer -buffer_cell $::env(ECO_MACRO_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name eco_macro_buffer_$slew_buffers -net_name eco_macro_net_$slew_buffers
    incr slew_buffers
}
puts "ECO: $slew_buffers buffers put at macro inputs over their slew limit"
eco_report "after macro input buffers"

# Macro outputs over their load limit
# An SRAM's A_DOUT may drive 0.064 pF, and a long wire to its register can load it more than
# that. repair_design leaves a net driven by a macro, so a buffer just outside the macro edge
# takes the whole net.
proc macro_load_pins {} {
    set file $::env(REPORTS_DIR)/eco_macro_load.rpt
    report_check_types -max_capacitance -violators > $file
    set pins {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins [list [get_full_name $pin] $pin]
        }
    }
    close $stream
    # Sorted by name, since a pin handle is a memory address that moves from run to run
    return [lmap entry [lsort -unique -index 0 $pins] {lindex $entry 1}]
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
        -location [list $x $y] -buffer_name eco_macro_output_buffer_$load_buffers -net_name eco_macro_output_net_$load_buffers
    incr load_buffers
}
puts "ECO: $load_buffers buffers put at macro outputs over their load limit"
eco_report "after macro output buffers"

# Buffer chains
# Setup repair strings single buffers one after another on side paths: on the second full
# pass, 516 such buffers, up to 51 on one path, which the routed extraction read 1.46 ns late
# (the ECO's own estimate had put the new cells where legalisation could not keep them).
# Every buffer that this stage inserted and that drives or follows another such buffer is
# taken out, its loads going back to the net that feeds it. The edits are made in the
# database (flow/eco_chains.tcl): remove_buffers merges the nets in the incremental global
# router, which stopped with GRT-0703 here, and a repair command after such edits stops with
# EST-0104. So this is the last netlist edit of the stage, and taking a chain out only
# shortens a path that had setup slack to spare before this stage.
source $::env(CPM_FLOW_DIR)/eco_chains.tcl
eco_remove_chains $before_insts
eco_report "after removing buffer chains"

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
