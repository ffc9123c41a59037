# Setup repair on placement parasitics, before legalization

# Sizing and buffering here leave the clock tree stage a short list of paths. Hold waits
# for the tree.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -verbose
report_worst_slack -max -digits 3
report_tns -max -digits 3
