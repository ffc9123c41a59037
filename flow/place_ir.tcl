# Static IR drop of the placed design at the slow corner

# The supply is taken from every TopMetal1 strap and the power from the flow's default
# activity, so this is an estimate ahead of the workload's activity and the chip's feed points.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_power -corner slow
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow
