include = "signoff/cpm_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/cpm_sync/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cpm_sync/metal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cpm_sync/metal/6_final.gds"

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
reason = "scan flip-flops and chains are added in the floorplan and placement stages, and the ECO re-stitches chains"

[power]
workload = "case=workload"

# Release 1.1 is a metal-only ECO on the release 1.0 database
[frozen]
start = "build/flow/results/ihp-sg13g2/cpm_sync/fix/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes only scan-input connections and the wires of the nets that they touch, so every cell, fill and decap stays where release 1.0 put it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
