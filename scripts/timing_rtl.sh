#!/bin/sh
# Timing-loop runs of the RTL at three and five lanes, in the function bench: center runs from the
# true alignment and drift runs at 40 ppm fast and slow, with the stimulus of model/timing_runs.py
# Usage: scripts/timing_rtl.sh RTL_DIR OUT_DIR
set -eu
if [ $# -ne 2 ]; then
    echo "usage: $0 RTL_DIR OUT_DIR" >&2
    exit 1
fi
top=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "$1" 2>/dev/null && pwd) || { echo "FAIL timing_rtl: no RTL folder $1"; exit 1; }
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "FAIL timing_rtl: no RTL in $rtl"; exit 1; }
rm -rf "$2"
mkdir -p "$2"
out=$(cd "$2" && pwd)
cd "$top"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
groups="1_4 5_8 9_12 13_16"
jobs=4
run_timeout=1200
start=$(date +%s)

# Cases and bench builds
for lanes in 3 5; do
    # The bench cannot set LANES, so each lane count gets its own copy of the RTL.
    mkdir -p "$out/rtl_$lanes"
    cp "$rtl"/*.sv "$out/rtl_$lanes/"
    sed -i "s/^  parameter int LANES = [0-9]*$/  parameter int LANES = $lanes/" "$out/rtl_$lanes/cpm_sync.sv"
    grep -q "^  parameter int LANES = $lanes$" "$out/rtl_$lanes/cpm_sync.sv" \
        || { echo "FAIL timing_rtl: LANES not set in cpm_sync.sv"; exit 1; }
    files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$out/rtl_$lanes")

    {
        if python3 model/make_cases.py --timing "$lanes" --output "$out/cases" > "$out/cases_$lanes.log" 2>&1; then
            echo 0
        else
            echo 1
        fi > "$out/cases_$lanes.status"
    } &
    {
        if verilator --binary --build-jobs 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
            --x-initial unique --x-assign unique --Mdir "$out/obj_$lanes" --top-module cpm_sync_tb -o bench -Itb \
            $files tb/cpm_sync_tb.sv \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build_$lanes.log" 2>&1; then
            echo 0
        else
            echo 1
        fi > "$out/build_$lanes.status"
    } &
done
wait

failed=0
for lanes in 3 5; do
    if [ "$(cat "$out/cases_$lanes.status" 2>/dev/null)" != 0 ]; then
        tail -5 "$out/cases_$lanes.log"
        echo "FAIL timing_rtl: cases for $lanes lanes not written"
        failed=1
    fi
    if [ "$(cat "$out/build_$lanes.status" 2>/dev/null)" != 0 ] || [ ! -x "$out/obj_$lanes/bench" ]; then
        tail -20 "$out/build_$lanes.log"
        echo "FAIL timing_rtl: bench build for $lanes lanes"
        failed=1
    fi
done
[ $failed -eq 0 ] || exit 1

# Case list
cases=""
for lanes in 3 5; do
    cases="$cases timing_${lanes}_center"
    for direction in fast slow; do
        for group in $groups; do
            cases="$cases timing_${lanes}_${direction}_$group"
        done
    done
done
for name in $cases; do
    for file in run.txt segments.txt truth.txt labels.txt det.txt; do
        test -s "$out/cases/$name/$file" || { echo "FAIL timing_rtl: case $name has no $file"; exit 1; }
    done
    segments=$(sed -n 's/^SEGMENTS \([0-9]*\)$/\1/p' "$out/cases/$name/run.txt")
    [ -n "$segments" ] && [ "$(wc -l < "$out/cases/$name/labels.txt")" -eq "$segments" ] \
        || { echo "FAIL timing_rtl: case $name has not one label for each of its segments"; exit 1; }
done
echo "cases written in $(($(date +%s) - start)) s"

# Runs, at most $jobs side by side
# A run that is killed at the time-out leaves no BENCH line, and so fails below.
for name in $cases; do
    echo "$name"
done | xargs -P "$jobs" -n 1 sh -c \
    'lanes=$(echo "$3" | cut -d_ -f2); timeout "$2" "$1/obj_$lanes/bench" +case="$3" +case_dir="$1/cases/$3" +period_ns=7.142 > "$1/$3.log" 2>&1 || true' \
    sh "$out" "$run_timeout"
echo "runs done in $(($(date +%s) - start)) s"

# One line per run
runs=0
passed=0
for name in $cases; do
    log=$out/$name.log
    labels=$out/cases/$name/labels.txt
    finished=$(grep -c '^BENCH \(PASS\|FAIL\)' "$log" || true)
    if [ "$finished" -ne 1 ] || ! grep -q '^det_ beats ' "$log"; then
        reason=$(grep -m 1 '^BENCH FAIL' "$log" || tail -1 "$log" || true)
        while read -r number label; do
            echo "FAIL $name segment $number, $label: the bench did not finish ($reason)"
            runs=$((runs + 1))
        done < "$labels"
        failed=1
        continue
    fi
    while read -r number label; do
        runs=$((runs + 1))
        line=$(grep "^segment $number [a-z]*: " "$log" || true)
        if [ -z "$line" ]; then
            echo "FAIL $name segment $number, $label: no segment line in the bench log"
            failed=1
            continue
        fi
        errors=$(echo "$line" | sed 's/^segment [0-9]* [a-z]*: \([0-9]*\) errors.*/\1/')
        case $errors in
            ''|*[!0-9]*)
                echo "FAIL $name segment $number, $label: unparsed segment line: $line"
                failed=1
                continue
                ;;
        esac
        # A center run without a status reply after its first judged cycle end has no lane check,
        # and fails. A drift run that never locks passes, as in model/timing_runs.py.
        judged=$(sed -n "s/^\(center\|drift\) segment $number: \([0-9]*\) \(.*\) judged.*/\2 \3/p" "$log")
        case $judged in
            [1-9]*|"0 locked strobes") ;;
            *)
                echo "FAIL $name segment $number, $label: nothing judged (${judged:-no judged line in the bench log})"
                failed=1
                continue
                ;;
        esac
        if [ "$errors" -eq 0 ]; then
            echo "PASS $name segment $number, $label ($judged judged)"
            passed=$((passed + 1))
            continue
        fi
        # Errors outside the check classes are beat compares against the model and interface rules.
        checks=$(echo "$line" | sed 's/^segment [0-9]* [a-z]*: [0-9]* errors,* *//')
        classed=$(echo "$checks" | tr ',' '\n' | awk '{ total += $2 } END { print total + 0 }')
        other=$((errors - classed))
        detail=$checks
        if [ "$other" -gt 0 ]; then
            detail="${detail:+$detail, }other $other"
        fi
        echo "FAIL $name segment $number, $label: $detail ($judged judged)"
        failed=1
    done < "$labels"
    if grep -q '^BENCH FAIL' "$log" && [ "$(grep -c '^segment [0-9]* [a-z]*: [1-9]' "$log")" -eq 0 ]; then
        echo "FAIL $name: $(grep -m 1 '^BENCH FAIL' "$log") outside its segments"
        failed=1
    fi
done

elapsed=$(($(date +%s) - start))
if [ $failed -eq 0 ] && [ $runs -gt 0 ] && [ $passed -eq $runs ]; then
    echo "PASS timing_rtl: $passed of $runs runs pass ($elapsed s)"
    exit 0
fi
echo "FAIL timing_rtl: $passed of $runs runs pass ($elapsed s)"
exit 1
