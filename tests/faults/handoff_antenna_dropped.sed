# Fault for scripts/handoff_check.py (make handoff-check-fails): rx_tdata[0] loses its antenna
# gate area in the LEF, so that the LEF no longer gives what the database has on the pin's net
/^  PIN rx_tdata\[0\]$/,/^  END rx_tdata\[0\]$/{/ANTENNAGATEAREA/d}
