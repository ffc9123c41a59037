# Port buffers next to their pins
#
# The flow buffers every signal port before global placement, and the timing-driven placer
# then pulls each buffer towards the registers behind it. On the third pass the det_ output
# buffers stood about 850 um from the east edge, each sg13g2_buf_1 driving some 0.2 pF of wire
# to its pin (1.3 ns slew at the pin), and the input buffers up to 190 um along the west edge
# from their pins. A timing model written from such a layout counts the wire between buffer and
# pin as external load, so its clock-to-output arcs came out up to 1.2 ns shorter than sign-off's
# paths (runs/handoff.rst). Here each port's buffer moves next to its pin, just inside the core;
# the wire then lies between the buffer and the register, inside every arc of the model, and
# the repair after placement sizes and buffers it. Detailed placement legalizes the buffers.
#
# Sourced by flow/scan_stitch.tcl after global placement.

proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
            continue
        }
        # The port's own buffer: the only cell on the port's net, a buffer
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set pin_box [$bterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
        set location [$inst getLocation]
        set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) \
            / double([$block getDbUnitsPerMicron])}]
        set farthest [expr {max($farthest, $distance)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "Port buffers: $moved placed next to their pins (farthest moved [format %.1f $farthest] um)"
    return $moved
}
