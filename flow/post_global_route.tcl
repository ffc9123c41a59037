# Antenna diodes with a margin, after global route
#
# Nets near the antenna limit after global routing often cross it once they are detail-routed,
# and each round of repair after detailed routing costs another pass of the router (about ten
# minutes here). Diodes go in now for every net within 30% of the limit.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
