# Swap every flip-flop for its scan twin
# OpenROAD's scan_replace crashes on this kit once the power grid exists, and its execute_dft_plan
# neither balances by location nor reuses the RTL's scan ports, so the swap is done here in odb.
# SCE goes to scan_en now, and SCD is left open until the chains are stitched after global placement.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach flop $flops {
    set inverted [$flop findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
        utl::error FLW 9101 "[$flop getName] uses Q_N, which $::env(SCAN_FLOP) lacks"
    }
    set name [$flop getName]
    set connections {}
    foreach pin {D CLK RESET_B Q} {
        lappend connections $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}

utl::info FLW 9102 "Replaced [llength $flops] flip-flops by $::env(SCAN_FLOP)"
