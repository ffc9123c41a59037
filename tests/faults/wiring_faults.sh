#!/bin/sh
# The wiring ratio must fail on each bad input below, for the reason expected
# Usage: tests/faults/wiring_faults.sh PLACED_ODB ROUTED_ODB OUT_DIR

if [ $# -ne 3 ]; then
    echo "usage: $0 PLACED_ODB ROUTED_ODB OUT_DIR" >&2
    exit 1
fi
placed=$1
routed=$2
out=$3
mkdir -p "$out"
ratio=scripts/wiring_ratio.sh
caught=0
missed=0

expect_fail() {
    case_name=$1
    reason=$2
    if "$ratio" "$3" "$4" "$out/$case_name.txt" ${5:-} > "$out/$case_name.out" 2>&1; then
        echo "MISSED $case_name: the ratio passed"
        missed=$((missed + 1))
    elif ! grep -q -E "$reason" "$out/$case_name.txt.log"; then
        echo "MISSED $case_name: failed, but without '$reason'"
        missed=$((missed + 1))
    else
        echo "CAUGHT $case_name: $(grep -m 1 -E "$reason" "$out/$case_name.txt.log")"
        caught=$((caught + 1))
    fi
}

damage() {
    FAULT_IN=$1 FAULT_OUT=$2 FAULT_NET=$3 FAULT_KIND=$4 FAULT_LENGTH=${5:-0} \
        timeout 600 openroad -exit -no_splash -threads 1 tests/faults/wiring_damage.tcl > "$2.log" 2>&1
}

# Reference run at a loose limit, which picks a net within 1.3 to damage and its first routed net
"$ratio" "$placed" "$routed" "$out/reference.txt" 100 > "$out/reference.out" 2>&1
row=$(awk 'NR > 1 && $6 ~ /^[0-9.]+$/ && $6 <= 1.3 {print $1, $4, $8; exit}' "$out/reference.txt")
over=$(sed -n 's/^nets over 100: \([0-9]*\)$/\1/p' "$out/reference.txt.log")
net=$(echo "$row" | cut -d ' ' -f 1)
steiner=$(echo "$row" | cut -d ' ' -f 2)
piece=$(echo "$row" | cut -d ' ' -f 3 | cut -d , -f 1)
if [ -z "$piece" ] || [ -z "$over" ]; then
    echo "FAIL: the reference run measured no net (see $out/reference.txt.log)"
    exit 1
fi
echo "reference run at limit 100: $(tail -n 1 "$out/reference.txt.log"), $over nets over 100"
echo "net to damage: $net ($steiner um at placement), routed net $piece"

# Ratio limit below every routed net
expect_fail limit_one 'nets over 1\.0: [1-9]' "$placed" "$routed" 1.0

# The net's driver taken out of the placement
damage "$placed" "$out/unplaced.odb" "$net" unplaced
expect_fail unplaced 'is not placed' "$out/unplaced.odb" "$routed"
rm -f "$out/unplaced.odb"

# A load pin disconnected at placement, which the routed net still reaches
damage "$placed" "$out/disconnected.odb" "$net" disconnected
expect_fail disconnected '^mapping fault: .*which was on no net at placement' "$out/disconnected.odb" "$routed"
rm -f "$out/disconnected.odb"

# The routed net's wire replaced by a straight run 200 times the Steiner length
damage "$routed" "$out/stretched.odb" "$piece" stretched "$(echo "$steiner" | awk '{print 200 * $1}')"
expect_fail stretched "nets over 100: $((over + 1))\$" "$placed" "$out/stretched.odb" 100
rm -f "$out/stretched.odb"

# The routed net's wire removed
damage "$routed" "$out/unrouted.odb" "$piece" unrouted
expect_fail unrouted 'has no routing' "$placed" "$out/unrouted.odb"
rm -f "$out/unrouted.odb"

# A routed database cut short
head -c 200000 "$routed" > "$out/truncated.odb"
expect_fail truncated '^error: cannot load' "$placed" "$out/truncated.odb"
rm -f "$out/truncated.odb"

# A placed database that is not there
expect_fail absent '^error: cannot read' "$out/absent.odb" "$routed"

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
