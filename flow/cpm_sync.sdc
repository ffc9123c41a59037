# Flow constraints, the functional mode with the scan enable released
source $::env(CPM_CONSTRAINTS_DIR)/func.sdc

# The flow times scan_en as a signal, so that the enable tree is buffered and the shift paths
# get hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between capture and shift, under the 40 ns shift clock, so its setup
# check gets five functional cycles and its hold check stays on the launch edge. Without this
# the 7,000 scan enable pins fail setup at 140 MHz on a path that never toggles in that mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
