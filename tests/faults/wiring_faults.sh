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

# Reference run at a loose limit, which picks the net to damage
"$ratio" "$placed" "$routed" "$out/reference.txt" 100 > "$out/reference.out" 2>&1
net=$(awk 'NR > 1 && $6 ~ /^[0-9.]+$/ {print $1; exit}' "$out/reference.txt")
if [ -z "$net" ]; then
    echo "FAIL: the reference run measured no net (see $out/reference.txt.log)"
    exit 1
fi
echo "reference run at limit 100: $(tail -n 1 "$out/reference.txt.log"), net to damage: $net"

# Ratio limit below every routed net
expect_fail limit_one 'nets over 1\.0: [1-9]' "$placed" "$routed" 1.0

# A net renamed in the routed database
FAULT_IN=$routed FAULT_OUT=$out/renamed.odb FAULT_NET=$net FAULT_KIND=renamed \
    timeout 600 openroad -exit -no_splash -threads 1 tests/faults/wiring_damage.tcl > "$out/renamed_damage.log" 2>&1
expect_fail renamed 'is missing in the routed database' "$placed" "$out/renamed.odb"
rm -f "$out/renamed.odb"

# A net with its routing removed
FAULT_IN=$routed FAULT_OUT=$out/unrouted.odb FAULT_NET=$net FAULT_KIND=unrouted \
    timeout 600 openroad -exit -no_splash -threads 1 tests/faults/wiring_damage.tcl > "$out/unrouted_damage.log" 2>&1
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
