#!/bin/sh
# Four-state reset simulation in Icarus: no control output is unknown after reset
# Usage: scripts/reset_xcheck.sh [RTL_DIR]   (default rtl, so a damaged copy can be checked)
set -eu
rtl=${1:-rtl}
out=build/xcheck
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl")

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    $files tb/reset_xcheck_tb.sv \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "XCHECK FAIL compile"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
tail -12 "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
