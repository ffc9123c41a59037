# Core outline from the scan-ready cell area

source $::env(CPM_FLOW_DIR)/scan_replace.tcl

# ABC buffers and dead logic go first, so that the area is the one placed
eliminate_dead_logic
remove_buffers

# Cell and SRAM area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set cell_count 0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Core size, rounded up to whole sites and rows
set site_width 0.48
set row_height 3.78
set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set space $::env(CORE_SPACE)
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    set source frozen
} else {
    set core_area [expr {($cell_area + $sram_area) / $target}]
    set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
    set source computed
}
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]

# The core starts on the first site and row boundary at least the requested spacing inside the die.
# initialize_floorplan snaps the core origin to whole rows from the die origin, so y steps by 3.78 um.
set core_x [expr {ceil($space / $site_width) * $site_width}]
set core_y [expr {ceil($space / $row_height) * $row_height}]
set die_width [expr {2 * $core_x + $core_width}]
set die_height [expr {2 * $core_y + $core_height}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y \
    [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Record for the floorplan check and runs/
set record [open $::env(RESULTS_DIR)/outline.json w]
puts $record [format {{"source": "%s", "cells": %d, "cell_area_um2": %.1f, "srams": %d, "sram_area_um2": %.1f, "core_width_um": %.2f, "core_height_um": %.2f, "utilization": %.4f, "target": %s}} \
    $source $cell_count $cell_area $sram_count $sram_area $core_width $core_height $utilization $target]
close $record
utl::info FLW 903 [format "Outline (%s): %d cells %.1f um2, %d SRAMs %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $source $cell_count $cell_area $sram_count $sram_area $core_width $core_height [expr {100 * $utilization}]]
