# Fault for scripts/handoff_check.py (make handoff-check-fails): rx_tvalid's hold budget in the
# functional fast-corner SDC counts 3 ns before the clock edge, so its hold paths lose 3.86 ns
$a\
set_input_delay -clock clk -min -3.0 [get_ports rx_tvalid]
