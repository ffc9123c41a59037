# ECO stage settings (flow/eco.tcl)
#
# Margins over the sign-off bars: setup keeps 150 ps in hand, hold 50 ps, slew and
# capacitance 10%. The repair times the nets that it changes on placement estimates, which
# read about 0.1 ns better than sign-off (the flow trial's slack correlation), and on the
# flow trial the ECO's own figure was 0.4 ns better than sign-off's on its result.
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10

# Buffer put beside a macro input that still misses its slew limit after repair_design
export ECO_MACRO_BUFFER = sg13g2_buf_4

# Setup repair stops after this many moves (about 0.6 s each at this size), and antenna repair
# after this many rounds (each a pass of the detailed router over the design, about 5 minutes)
export ECO_SETUP_ITERATIONS = 1000
export ECO_ANTENNA_ROUNDS = 3

# Filler cells for every site left free after the ECO's routing (flow/row_fill.tcl)
export ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
