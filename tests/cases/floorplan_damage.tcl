# Damaged placement for the floorplan check, which must fail on each of these faults

set block [ord::get_db_block]

# A south lane SRAM turned so that its pins face the core edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [$inst getOrient] eq "MX"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# An east pin moved to the north edge
set pin [lindex [[$block findBTerm "det_tdata\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
set x [expr {[$die xCenter]}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 200}] [expr {$x + 200}] [$die yMax]

# One scan link cut
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
        break
    }
}
