#!/bin/sh
# The wiring ratio must fail on each bad input below, for the reason expected
# Usage: tests/faults/wiring_faults.sh ROUTED_ODB OUT_DIR

if [ $# -ne 2 ]; then
    echo "usage: $0 ROUTED_ODB OUT_DIR" >&2
    exit 1
fi
routed=$1
out=$2
mkdir -p "$out"
ratio=scripts/wiring_ratio.sh
caught=0
missed=0

expect_fail() {
    case_name=$1
    reason=$2
    if "$ratio" "$3" "$out/$case_name.txt" ${4:-} > "$out/$case_name.out" 2>&1; then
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
"$ratio" "$routed" "$out/reference.txt" 100 > "$out/reference.out" 2>&1
net=$(awk 'NR > 1 && $6 ~ /^[0-9.]+$/ {print $1; exit}' "$out/reference.txt")
if [ -z "$net" ]; then
    echo "FAIL: the reference run measured no net (see $out/reference.txt.log)"
    exit 1
fi
echo "reference run at limit 100: $(tail -n 1 "$out/reference.txt.log"), net to damage: $net"

# Ratio limit below every routed net
expect_fail limit_one 'nets over 1\.0: [1-9]' "$routed" 1.0

# A cell on the net taken out of the placement
FAULT_IN=$routed FAULT_OUT=$out/unplaced.odb FAULT_NET=$net FAULT_KIND=unplaced \
    timeout 600 openroad -exit -no_splash -threads 1 tests/faults/wiring_damage.tcl > "$out/unplaced_damage.log" 2>&1
expect_fail unplaced 'is not placed' "$out/unplaced.odb"
rm -f "$out/unplaced.odb"

# A net with its routing removed
FAULT_IN=$routed FAULT_OUT=$out/unrouted.odb FAULT_NET=$net FAULT_KIND=unrouted \
    timeout 600 openroad -exit -no_splash -threads 1 tests/faults/wiring_damage.tcl > "$out/unrouted_damage.log" 2>&1
expect_fail unrouted 'has no routing' "$out/unrouted.odb"
rm -f "$out/unrouted.odb"

# A routed database cut short
head -c 200000 "$routed" > "$out/truncated.odb"
expect_fail truncated '^error: cannot load' "$out/truncated.odb"
rm -f "$out/truncated.odb"

# A database that is not there
expect_fail absent '^error: cannot read' "$out/absent.odb"

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
