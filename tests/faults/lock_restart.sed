# Fault for make bench-hold-fails: a held lock restarts at a bad cycle end that agrees, as release 2.1's rule did
s/^      next_counter = good ? counter_up : counter;$/      next_counter = good ? counter_up : 8'd0;\n      next_held = good;/
