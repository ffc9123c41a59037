# Sign-off's functional fast-corner rows, for the fault of tests/faults/handoff_sdc_unlisted.sed:
# the hold rows that start at rx_tvalid name another start, so that the check must judge
# rx_tvalid hold at the end of its worst path
s/^\(slack	min	[^	]*	0	[^	]*	[^	]*	\)rx_tvalid$/\1u_fault_start\/CLK/
