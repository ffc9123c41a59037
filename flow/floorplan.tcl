# cpm_sync floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]
set halo $::env(MACRO_HALO)
set channel $::env(SRAM_CHANNEL)

# Snap a coordinate to the site grid (0.48 um) or the row grid (3.78 um) of the core
proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# SRAMs by master, lanes in index order
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set lane_srams [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
set delay_srams [instances_of $block RM_IHPSG13_1P_256x48_c2_bm_bist]
set lanes [llength $lane_srams]
if {$lanes != $::env(LANES) || [llength $delay_srams] != 2} {
    utl::error FLW 9001 "found $lanes lane SRAMs and [llength $delay_srams] delay-line SRAMs for LANES=$::env(LANES)"
}
if {$lanes < 3 || $lanes > 5} {
    utl::error FLW 9002 "no floorplan for $lanes lanes"
}

set lane_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set delay_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set delay_width [expr {[$delay_master getWidth] / double($dbu)}]
set delay_height [expr {[$delay_master getHeight] / double($dbu)}]

set row_width [expr {2 * $lane_width + $channel}]
if {$row_width + 2 * $halo > $core_right - $core_left} {
    utl::error FLW 9003 "a row of two lane SRAMs needs [expr {$row_width + 2 * $halo}] um, the core is [expr {$core_right - $core_left}] um wide"
}

# Lane SRAMs along the north and south edges
# Their pins are on the bottom edge, so R0 faces the north row into the core and MX the south row.
set west_x [snap [expr {$center_x - $channel / 2.0 - $lane_width}] $core_left 0.48]
set east_x [expr {$west_x + $lane_width + $channel}]
set north_y [expr {$core_top - $lane_height}]
set south_y $core_bottom

place_macro -macro_name [lindex $lane_srams 0] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [lindex $lane_srams 1] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [lindex $lane_srams 2] -location [list $west_x $south_y] -orientation MX
if {$lanes >= 4} {
    place_macro -macro_name [lindex $lane_srams 3] -location [list $east_x $south_y] -orientation MX
}

# Fifth lane upright at the east edge, pins facing west to the reduction
set delay_east_edge [expr {$core_right - 80.0}]
if {$lanes == 5} {
    set upright_x [expr {$core_right - $lane_height}]
    set upright_y [snap [expr {$center_y - $lane_width / 2}] $core_bottom 3.78]
    # place_macro checks the unrotated outline against the core (MPL-0034), so the upright SRAM is placed in odb.
    set upright [$block findInst [lindex $lane_srams 4]]
    $upright setOrient R270
    $upright setLocation [expr {round($upright_x * $dbu)}] [expr {round($upright_y * $dbu)}]
    set delay_east_edge [expr {$upright_x - 2 * $halo - 60.0}]
}

# Delay-line pair at the east end of the middle band, pins facing each other across its logic
set delay_gap 100.0
set delay_x [snap [expr {$delay_east_edge - $delay_width}] $core_left 0.48]
set upper_y [snap [expr {$center_y + $delay_gap / 2}] $core_bottom 3.78]
set lower_y [expr {$upper_y - $delay_gap - $delay_height}]
set lower_y [snap $lower_y $core_bottom 3.78]
place_macro -macro_name [lindex $delay_srams 0] -location [list $delay_x $upper_y] -orientation R0
place_macro -macro_name [lindex $delay_srams 1] -location [list $delay_x $lower_y] -orientation MX

foreach name [concat $lane_srams $delay_srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Soft blockages in the channels between lane SRAMs
# They reach a halo past the pin edges, to keep the channel mouths free for the wires that leave them.
set channel_left [expr {$west_x + $lane_width}]
set channel_right $east_x
set north_mouth [expr {$north_y - 2 * $halo}]
create_blockage -region [list $channel_left $north_mouth $channel_right $core_top] -soft
if {$lanes >= 4} {
    set south_mouth [expr {$south_y + $lane_height + 2 * $halo}]
    create_blockage -region [list $channel_left $core_bottom $channel_right $south_mouth] -soft
}

# Soft blockage over the west third of the delay-line gap
# The delay line's logic keeps to the east of the gap, and the reduction's CORDIC beside it spread
# into the free west end, so its rails and step logic lay on both sides of the upper SRAM. The
# placement estimate takes those nets straight across the SRAM, where the router goes round its
# west end (release 2.3, u_cordic_a/_2263_: 0.036 pF estimated, 0.100 pF at global route).
set gap_west [expr {$delay_x - $halo}]
set gap_east [expr {$delay_x + $delay_width / 3}]
create_blockage -region [list $gap_west [expr {$lower_y + $delay_height}] $gap_east $upper_y] -soft

# Pins
# West and east pins sit on Metal3 tracks (0.42 um) in bus and bit order, north to south.
# South pins sit on Metal2 tracks (0.48 um) in the channel between the south SRAMs.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_column {names x top pitch} {
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

set west_pins [concat [bus rx_tdata 23 0] rx_tuser rx_tlast rx_tvalid rx_tready [bus nco_tdata 31 0] nco_tvalid]
set west_pitch 3.36
set west_top [snap [expr {$center_y + ([llength $west_pins] - 1) * $west_pitch / 2}] 0 0.42]
place_column $west_pins 0 $west_top $west_pitch

set east_pins [concat [bus det_tdata 31 0] det_tuser det_tlast det_tvalid det_tready]
set east_pitch 2.52
if {$lanes == 5} {
    # Above and below the upright SRAM
    set split [expr {[llength $east_pins] / 2}]
    set upper_top [snap [expr {$upright_y + $lane_width + $halo + $split * $east_pitch}] 0 0.42]
    set lower_top [snap [expr {$upright_y - $halo - $east_pitch}] 0 0.42]
    place_column [lrange $east_pins 0 [expr {$split - 1}]] $die_right $upper_top $east_pitch
    place_column [lrange $east_pins $split end] $die_right $lower_top $east_pitch
} else {
    set east_top [snap [expr {$center_y + ([llength $east_pins] - 1) * $east_pitch / 2}] 0 0.42]
    place_column $east_pins $die_right $east_top $east_pitch
}

set south_pins [concat [lreverse [bus scan_in 7 0]] rst_n clk scan_en [lreverse [bus scan_out 7 0]]]
set south_pitch 1.92
set x [snap [expr {$center_x - ([llength $south_pins] - 1) * $south_pitch / 2}] 0 0.48]
foreach name $south_pins {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

# Scan flops, before the power grid exists
source $::env(CPM_FLOW_DIR)/scan_replace.tcl

# Shared tie cells
source $::env(CPM_FLOW_DIR)/tie_share.tcl
share_ties $block name
