#!/bin/sh
# The bench's center_hold check must fail the acquisition case on damaged RTL
# Usage: tests/faults/bench_hold.sh RTL_DIR OUT_DIR
set -eu
if [ $# -ne 2 ]; then
    echo "usage: $0 RTL_DIR OUT_DIR" >&2
    exit 1
fi
rtl=$1
out=$2
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl")

verilator --binary --build-jobs 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module cpm_sync_tb -o bench -Itb \
    $files tb/cpm_sync_tb.sv \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: bench build"; exit 1; }

"$out/obj/bench" +case=acquisition +period_ns=7.142 > "$out/acquisition.log" 2>&1 || true
grep -E '^(check |BENCH )' "$out/acquisition.log"
if ! grep -q '^BENCH FAIL' "$out/acquisition.log"; then
    echo "MISSED center_hold: the bench passed"
    exit 1
fi
if ! grep -q '^check center_hold: [1-9][0-9]* errors' "$out/acquisition.log"; then
    echo "MISSED center_hold: the bench failed, but not on center_hold"
    exit 1
fi
echo "CAUGHT $(grep -m 1 "^check center_hold" "$out/acquisition.log")"
