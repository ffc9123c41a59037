# Routing and finishing settings

# Global route
# Layer adjustments and tracks come from flow/fastroute.tcl and flow/tracks.tcl. Antennas are
# repaired after global route and again in detailed route.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Timing repair on global-route parasitics is skipped. After the clock tree stage's own repair
# (23 minutes, -0.21 ns left on a lane's window adder) it would take longer than the rest of the
# route, and the remaining misses go to the ECO stage on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Filler
# Decap cells break rule M1.b, so the rows are filled with filler cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
