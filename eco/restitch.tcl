# Metal-only ECO: scan inputs moved to their new sources, the touched nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set block [ord::get_db_block]

proc signal_net {net} {
    expr {[$net getSigType] ni {POWER GROUND}}
}

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The incremental global router follows every connection made from here on
global_route -start_incremental

# New scan sources
# Rows are split on spaces, because the names hold backslashes and brackets.
set touched [dict create]
set reconnected 0
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line " "] chain pin kind source
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO plan: no cell for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$kind eq "flop"} {
        set driver [$block findInst $source]
        if {$driver eq "NULL" || [[$driver getMaster] findMTerm SCD] eq "NULL"} {
            error "ECO plan: $source is no scan flop"
        }
        set net [[$driver findITerm Q] getNet]
    } elseif {$kind eq "net"} {
        set net [$block findNet $source]
    } else {
        error "ECO plan: unread row '$line'"
    }
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "ECO plan: $pin or its source $source not found"
    }
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "ECO plan: $pin is not connected"
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    incr reconnected
}
close $plan
puts "ECO scan: $reconnected scan inputs reconnected, [dict size $touched] nets touched"

# Nets routed again without a change of pins, when ECO_REROUTE names a list of them
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
    set stream [open $::env(ECO_REROUTE)]
    set rerouted 0
    while {[gets $stream name] >= 0} {
        if {[string trim $name] eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO reroute: no net $name"
        }
        dict set touched $name $net
        incr rerouted
    }
    close $stream
    puts "ECO reroute: $rerouted nets listed in $::env(ECO_REROUTE)"
}

# Old wires of the touched nets
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO scan: $destroyed wires destroyed"
set list [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $list $name
}
close $list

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
append additional_args " -verbose 1"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    {*}$additional_args

# Antennas are only reported: a diode would be a new cell.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO antennas: check_antennas returned '$antennas'"
if {![design_is_routed]} {
    error "ECO: design has unrouted nets"
}

# Cells after the change
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
    error "ECO: $changed cells added, moved or resized; [dict size $before] before, [llength [$block getInsts]] after"
}
puts "ECO cells: [dict size $before], none added, removed, resized or moved"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
