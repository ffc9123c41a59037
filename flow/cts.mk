# Clock tree settings

# Liberty limits every net to a fanout of 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the tree, so timing repair runs after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08

# The placement estimate after the tree reads about 0.1 ns better than sign-off on the same
# endpoints (flow trial's slack correlation), so the repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 0.1

# Antenna diodes at the SRAMs' pins and at the gates that they drive (flow/macro_diodes.tcl):
# a diode counts for a pin within this many um (x plus y) of the pin's target place outside
# the halo, and for a gate within this many um of the gate's cell
export MACRO_DIODE_PIN_REACH = 60
export MACRO_DIODE_GATE_REACH = 60
