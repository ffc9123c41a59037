# Legal copy of the globally placed database, for the checks that CI runs
#
# CI stops the flow after global placement. The floorplan check judges keep-outs on legal
# positions, and the buffers that global placement's repair adds stand at their drivers until
# detailed placement moves them, some inside an SRAM halo. This copy is legalized and its new
# cells' supplies connected; the flow itself goes on from the unlegalized database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/3_3_place_gp_legal.odb
