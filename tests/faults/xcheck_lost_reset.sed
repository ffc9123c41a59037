# deliberate test bug: the skid FIFO count of the east port loses its reset
s/^      skid_count <= '0;$/      skid_count <= skid_count;/
