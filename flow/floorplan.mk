# Floorplan settings

# Outline
# Frozen at RTL freeze (6984bc8) from the scan-ready cell area of that netlist, 1,190,921 um2
# of cells and 421,241 um2 of SRAM at 46.89%. Clearing both values sizes the core from the
# netlist again.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export CORE_UTILIZATION_TARGET = 0.47
export CORE_ASPECT = 1.5
export CORE_SPACE = 10
export CORE_WIDTH ?= 2268.48
export CORE_HEIGHT ?= 1515.78

# Synthesis buffers go before the core is sized, so the starting utilization counts logic only.
export REMOVE_ABC_BUFFERS = 1

# Routing resources
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Macros, pins, halos and scan replacement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_HALO = 20
export SRAM_CHANNEL = 40
export SCAN_FLOP = sg13g2_sdfrbpq_1
export SCAN_CHAINS = 8

# Tie cells are shared by up to eight loads (flow/tie_share.tcl), the Liberty fanout limit,
# in place of the stock repair's one tie a load.
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_FANOUT = 8

# Rows and grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
