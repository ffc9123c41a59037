#!/bin/sh
# Signal-loss runs of the RTL at three and five lanes: no east sample or status reply tagged from
# a window of noise alone may carry lock
# Usage: scripts/lock_loss.sh RTL_DIR OUT_DIR
set -eu
if [ $# -ne 2 ]; then
    echo "usage: $0 RTL_DIR OUT_DIR" >&2
    exit 1
fi
rtl=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
failed=0
for lanes in 3 5; do
    # The bench cannot set LANES, so each lane count gets its own copy of the RTL.
    mkdir -p "$out/rtl_$lanes"
    cp "$rtl"/*.sv "$out/rtl_$lanes/"
    sed -i "s/^  parameter int LANES = [0-9]*$/  parameter int LANES = $lanes/" "$out/rtl_$lanes/cpm_sync.sv"
    grep -q "^  parameter int LANES = $lanes$" "$out/rtl_$lanes/cpm_sync.sv" || { echo "FAIL lock_loss: LANES not set in cpm_sync.sv"; exit 1; }
    files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$out/rtl_$lanes")

    python3 model/make_cases.py --loss "$lanes" --output "$out/cases" > "$out/cases_$lanes.log" 2>&1 \
        || { tail -5 "$out/cases_$lanes.log"; echo "FAIL lock_loss: case for $lanes lanes not written"; exit 1; }
    verilator --binary --build-jobs 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
        --x-initial unique --x-assign unique --Mdir "$out/obj_$lanes" --top-module cpm_sync_tb -o bench -Itb \
        $files tb/cpm_sync_tb.sv \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build_$lanes.log" 2>&1 \
        || { tail -20 "$out/build_$lanes.log"; echo "FAIL lock_loss: bench build for $lanes lanes"; exit 1; }

    log=$out/loss_$lanes.log
    "$out/obj_$lanes/bench" +case=loss_$lanes +case_dir="$out/cases/loss_$lanes" +period_ns=7.142 > "$log" 2>&1 || true
    grep -E '^(loss segment|check |BENCH )' "$log" | sed "s/^/$lanes lanes: /"
    if grep -q '^BENCH PASS' "$log"; then
        echo "PASS lock_loss_$lanes: no lock tagged from a window of noise alone in $(grep -c '^loss segment' "$log") runs"
    elif grep -q '^BENCH FAIL' "$log"; then
        echo "FAIL lock_loss_$lanes: $(grep -m 1 '^BENCH FAIL' "$log")"
        failed=1
    else
        tail -5 "$log"
        echo "FAIL lock_loss_$lanes: the bench did not finish"
        failed=1
    fi
done
exit $failed
