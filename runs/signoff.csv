name,figure,value
cpm_sync,bench_loop_latency_cycles,30
cpm_sync,bench_samples_per_cycle,1
cpm_sync,cell_area_um2,1.40423e+06
cpm_sync,core_area_um2,3.43852e+06
cpm_sync,die_area_um2,3.52098e+06
cpm_sync,excepted_endpoints,0
cpm_sync,exceptions,2
cpm_sync,hold_slack_ns,0.050621
cpm_sync,period_ns,7.142
cpm_sync,power_mw,110.579
cpm_sync,setup_slack_ns,0.083856
cpm_sync,synth_cells,97888
cpm_sync,timed_endpoints,28286
cpm_sync,wire_length_um,3.78232e+06
cpm_sync_eco,bench_loop_latency_cycles,30
cpm_sync_eco,bench_samples_per_cycle,1
cpm_sync_eco,cell_area_um2,1.33718e+06
cpm_sync_eco,core_area_um2,3.43852e+06
cpm_sync_eco,die_area_um2,3.52098e+06
cpm_sync_eco,excepted_endpoints,0
cpm_sync_eco,exceptions,2
cpm_sync_eco,hold_slack_ns,0.027665
cpm_sync_eco,period_ns,7.142
cpm_sync_eco,power_mw,106.318
cpm_sync_eco,setup_slack_ns,0.08767
cpm_sync_eco,synth_cells,96778
cpm_sync_eco,timed_endpoints,26722
cpm_sync_eco,wire_length_um,3.4902e+06
