# Fault for scripts/handoff_check.py (make handoff-check-fails): the west inputs' setup budget
# in the functional SDC loses the reference register's clock arrival and counts from the edge
s/^\(set_input_delay -clock clk -max \)[-0-9.]* \(\$west_inputs\)$/\14.64 \2/
