# deliberate RTL bug: a held lock restarts at a bad cycle end that agrees, as before the hold
s/^      next_counter = good ? counter_up : counter;$/      next_counter = good ? counter_up : 8'd0;\n      next_held = good;/
