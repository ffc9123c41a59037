# Wire and via parasitics for the flow's estimates, at each corner
#
# The platform's figures give Metal1 to Metal5 three to twelve times the wire resistance of the
# kit's extraction rules (Metal2 2.5 ohm/um against 0.44), and vias a tenth of the technology
# LEF's. We take resistance from the extraction rules at minimum width and the vias from the
# LEF, and keep the platform's correlated capacitance (Metal1 gets Metal2's, since its own was
# never fitted). Sign-off scales the extracted capacitance, and only the capacitance, by its
# corner factor: 1.12 at the slow corner and 0.88 at the fast one (the C_UNIT of its SPEF).
# Values in kilo-ohms and picofarads per micron.

set rc_factors [dict create slow $::env(RC_FACTOR_SLOW) fast $::env(RC_FACTOR_FAST)]

set layer_rc {
    Metal1 0.6875e-3 1.69121e-4
    Metal2 0.44e-3   1.69121e-4
    Metal3 0.44e-3   1.82832e-4
    Metal4 0.44e-3   1.66454e-4
    Metal5 0.44e-3   8.57431e-5
}
set via_rc {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}

# Placement estimates: horizontal wires on Metal3 and Metal5, upright ones on Metal2 and Metal4
set wire_resistance 0.44e-3
set horizontal_capacitance [expr {(1.82832e-4 + 8.57431e-5) / 2}]
set vertical_capacitance [expr {(1.69121e-4 + 1.66454e-4) / 2}]

foreach corner $::env(CORNERS) {
    set factor [dict get $rc_factors $corner]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer \
            -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    foreach {via resistance} $via_rc {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    foreach kind {-signal -clock} {
        set_wire_rc $kind -corner $corner \
            -h_resistance $wire_resistance -h_capacitance [expr {$horizontal_capacitance * $factor}] \
            -v_resistance $wire_resistance -v_capacitance [expr {$vertical_capacitance * $factor}]
    }
}
