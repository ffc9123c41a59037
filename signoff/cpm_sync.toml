include = "signoff/cpm_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/cpm_sync/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cpm_sync/fix3/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cpm_sync/fix3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in the floorplan and placement stages"

[power]
workload = "case=workload"
