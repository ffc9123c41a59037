# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The Metal1 rails are thin, and most of the drop lies along them, so each rail is tapped every
# 37.62 um by a via stack straight up to a TopMetal1 strap. TopMetal1 carries no signals, so the
# straps can stand that close without taking routing tracks, and the stacks are held to two cuts
# a row to leave Metal2 to Metal5 as free as they can be. (With the rails tapped every 75.24 um
# the placed design dropped 8.4% on VDD.) The TopMetal1 straps are the block's supply pins, and
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 37.62 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars, crossed by Metal5 straps
# over the whole macro.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.8 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
