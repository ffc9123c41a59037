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
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Decap cells go in before detailed routing (flow/pre_detail_route.tcl), with gaps narrower
# than a decap left free for the antenna repair's diodes. The route stage places no filler
# cells: the flow's filler step would not see the decaps. The ECO stage fills every free site
# with the cells of ECO_FILL_CELLS (flow/eco.mk) after its own routing. Decap cells placed
# after routing break Metal1 spacing to the wires (rule M1.b).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export FILL_CELLS =

# No metal fill in the macro. Density is judged on the chip, whose own fill covers the
# macro's area too (see the integration notes).
export USE_FILL = 0
