# Scan chains stitched by placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A new port buffer placed just inside the core next to its pin; detailed
# placement legalizes it.
proc port_buffer {name bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set pin_box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Drops tie cells left without loads by the stitching
proc remove_idle_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        set output [driver_of_inst $inst]
        set net [$output getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# Scan enable, behind its port buffer
set enable_net [[$block findBTerm scan_en] getNet]
foreach load [loads_of $enable_net] {
    set inst [$load getInst]
    if {[is_buffer $inst]} {
        set enable_net [[driver_of_inst $inst] getNet]
        break
    }
}

# Flops sorted west to east
# Timing-driven placement can already have upsized a scan flop with a large fanout
# (sg13g2_sdfrbpq_2), so every drive strength of the scan flop is stitched.
regsub {_[0-9]+$} $::env(SCAN_FLOP) {} scan_family
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${scan_family}_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
    }
}
set flops [lsort -integer -index 0 [lsort -dictionary -index 2 $flops]]
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 920 "Only $count scan flops for $chains chains"
}

# Chain order
# Each chain takes an equal share of flops in a stripe west to east, so that
# lengths differ by one flop at most. Inside its stripe the chain snakes up and
# down eight columns, so that it starts and ends at the south edge near the
# scan pins.
set columns 8
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set length [llength $stripe]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set column_flops [lrange $stripe [expr {$column * $length / $columns}] [expr {($column + 1) * $length / $columns - 1}]]
        set column_flops [lsort -integer -index 1 $column_flops]
        if {$column % 2} {
            set column_flops [lreverse $column_flops]
        }
        lappend order {*}$column_flops
    }

    # scan_in through its own buffer into the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [port_buffer "scan_in_buffer_$chain" $in_port]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm X] connect $previous

    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
    foreach flop $order {
        set inst [$block findInst [lindex $flop 2]]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous
        }
        puts $record "  [$inst getName]"
    }

    # Last flop to scan_out, which the RTL ties low
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$out_net getBTerms]] == 1} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $out_port connect $out_net
        set out_buffer [port_buffer "scan_out_buffer_$chain" $out_port]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm X] connect $out_net
    }
}
close $record
remove_idle_ties

# Tie cells regrouped by location, each at the center of its loads
source $::env(CPM_FLOW_DIR)/tie_share.tcl
share_ties $block location

utl::info FLW 921 "Stitched $count scan flops into $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]."

# Port buffers next to their pins (flow/port_buffers.tcl)
source $::env(CPM_FLOW_DIR)/port_buffers.tcl
place_port_buffers
