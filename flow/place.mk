# Placement settings

# Timing-driven placement and a denser target keep each unit compact. At 0.55 without
# timing weights the placed slack was -5.7 ns, and at 0.65 with them -2.0 ns, with the
# chains still stitched and balanced (runs/placement_timing.rst).
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup repair before legalization
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Scan chains by location
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Supplies of the buffers added in placement
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_connect.tcl
