# Damaged copy of a routed database for the wiring ratio, which must fail on it

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [$block findNet $::env(FAULT_NET)]
if {$net eq "NULL"} {
    puts "error: no net $::env(FAULT_NET) in $::env(FAULT_IN)"
    exit 1
}

switch $::env(FAULT_KIND) {
    unplaced {
        set load [lindex [$net getITerms] end]
        [$load getInst] setPlacementStatus NONE
    }
    unrouted {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts "error: $::env(FAULT_NET) has no wire to remove"
            exit 1
        }
        odb::dbWire_destroy $wire
    }
    default {
        puts "error: unknown fault $::env(FAULT_KIND)"
        exit 1
    }
}

write_db $::env(FAULT_OUT)
puts "damaged: $::env(FAULT_KIND) $::env(FAULT_NET)"
