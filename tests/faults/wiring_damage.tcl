# Damaged copy of a placed or routed database for the wiring ratio, which must fail on it

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [$block findNet $::env(FAULT_NET)]
if {$net eq "NULL"} {
    puts "error: no net $::env(FAULT_NET) in $::env(FAULT_IN)"
    exit 1
}

proc first_pin {net output} {
    foreach iterm [$net getITerms] {
        if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
            return $iterm
        }
    }
    puts "error: [$net getName] has no [expr {$output ? {driver} : {load}}] pin"
    exit 1
}

proc net_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "error: [$net getName] has no wire"
        exit 1
    }
    return $wire
}

switch $::env(FAULT_KIND) {
    unplaced {
        [[first_pin $net 1] getInst] setPlacementStatus NONE
    }
    disconnected {
        [first_pin $net 0] disconnect
    }
    unrouted {
        odb::dbWire_destroy [net_wire $net]
    }
    stretched {
        # The wire is replaced by one straight Metal2 path of FAULT_LENGTH um from its first pin
        set wire [net_wire $net]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_END_DECODE]} {}
        lassign [$decoder getPoint] x y
        set length [expr {round($::env(FAULT_LENGTH) * [$block getDbUnitsPerMicron])}]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [[[ord::get_db] getTech] findLayer Metal2] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + $length}] $y
        $encoder end
    }
    default {
        puts "error: unknown fault $::env(FAULT_KIND)"
        exit 1
    }
}

write_db $::env(FAULT_OUT)
puts "damaged: $::env(FAULT_KIND) $::env(FAULT_NET)"
