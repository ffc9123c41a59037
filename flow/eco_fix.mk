# ECO fix stage settings (flow/eco_fix.tcl)

# Liberty's fanout limit, which binds clock buffers too
export ECO_FIX_CLOCK_FANOUT = 8
# Sign-off's clock slew limit is 0.150 ns; the slow corner reads the release run's one offending
# pin at 0.221 ns and every other register clock pin at 0.109 ns or less.
export ECO_FIX_CLOCK_SLEW = 0.150
export ECO_FIX_CLOCK_BUFFER = sg13g2_buf_4
# 95% of the SRAMs' 0.064 pF output limit: the ECO rounds' extraction read the release run's
# offending pin under the limit that sign-off found it 0.92 fF over.
export ECO_FIX_MACRO_LOAD_PF = 0.0608
# Setup paths on the routed extraction: cells on paths with less slack than this try the next
# larger size, in up to this many passes. The stage times its new nets on placement estimates,
# which read the carry-save CORDIC layout's worst path 0.05 ns better than the final
# extraction (-0.016 against -0.066 ns), so the margin is twice that.
export ECO_FIX_SETUP_MARGIN = 0.1
# A cell on such a path with no larger size that drives more than this on the routed extraction
# gets a buffer of this type next to it. On the held-lock layout the CORDIC step's nand3_1 cells
# drove 0.022 to 0.030 pF with 0.35 to 0.45 ns of delay each, so the threshold is 0.02 pF.
export ECO_FIX_DRIVE_LOAD_PF = 0.02
export ECO_FIX_DRIVE_BUFFER = sg13g2_buf_4
export ECO_FIX_SIZING_PASSES = 8
# A register still short of setup after the sizing takes a clock buffer of its own, if its
# outputs keep this much setup slack and its inputs this much hold slack
export ECO_FIX_SKEW_OUTPUT_SLACK = 0.3
export ECO_FIX_SKEW_HOLD_SLACK = 0.1
# Passes of the later clocks, each adding at most one buffer to a register
export ECO_FIX_SKEW_PASSES = 3
