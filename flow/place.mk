# Placement settings

# Timing-driven placement and a denser target keep each unit compact. At 0.55 without
# timing weights the placed slack was -5.7 ns, and at 0.65 with them -2.0 ns, with the
# chains still stitched and balanced (runs/placement_timing.rst).
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Load margin of repair_design
# The kit's limits (0.3 pF and 2.5 ns on a size-1 cell) leave size-1 drivers on long nets, and
# global route reads such loads 1.6 to 1.7 times the placement estimate, more where a net goes
# round an SRAM (farrow_q[8] on sg13g2_sdfrbpq_1: 0.140 pF estimated, 0.215 pF at global route,
# 1.27 ns of the worst path). At 60% every estimated load over 0.12 pF on a size-1 driver gets a
# buffer or a larger cell.
export CAP_MARGIN = 60

# The SRAM inputs allow 0.595 ns. A control net of the delay line that crosses the upper SRAM read
# 0.42 ns on the estimate and 1.23 ns at global route (u_sram_odd.u_macro/A_WEN), so the repair
# aims at half of every slew limit.
export SLEW_MARGIN = 50

# Setup repair before legalization
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Scan chains by location
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Supplies of the buffers added in placement
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_connect.tcl
