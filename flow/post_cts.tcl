# Port budgets against the built tree, then setup and hold repair

# SDC_FILE is gone by this stage, so the path comes in CPM_SDC_FILE.
set ::clock_tree_built 1
source $::env(CPM_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
