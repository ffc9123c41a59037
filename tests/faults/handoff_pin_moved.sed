# Fault for scripts/handoff_check.py (make handoff-check-fails): det_tdata[0] drawn on the
# wrong layer in the LEF, so that the LEF no longer matches the GDS or the pin-order file
/^  PIN det_tdata\[0\]$/,/^  END det_tdata\[0\]$/s/LAYER Metal3 ;/LAYER Metal2 ;/
