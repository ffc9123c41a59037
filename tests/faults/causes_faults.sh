#!/bin/sh
# The wiring causes must fail on each bad input below, for the reason expected
# Usage: tests/faults/causes_faults.sh PLACED_ODB ROUTED_ODB RATIO_TABLE GUIDES OUT_DIR

if [ $# -ne 5 ]; then
    echo "usage: $0 PLACED_ODB ROUTED_ODB RATIO_TABLE GUIDES OUT_DIR" >&2
    exit 1
fi
placed=$1
routed=$2
ratios=$3
guides=$4
out=$5
mkdir -p "$out"
causes=scripts/wiring_causes.sh
caught=0
missed=0

expect_fail() {
    case_name=$1
    reason=$2
    shift 2
    if "$causes" "$@" "$out/$case_name.txt" > "$out/$case_name.out" 2>&1; then
        echo "MISSED $case_name: the causes passed"
        missed=$((missed + 1))
    elif ! grep -q -E "$reason" "$out/$case_name.txt.log"; then
        echo "MISSED $case_name: failed, but without '$reason'"
        missed=$((missed + 1))
    else
        echo "CAUGHT $case_name: $(grep -m 1 -E "$reason" "$out/$case_name.txt.log")"
        caught=$((caught + 1))
    fi
}

# The first net over 1.3 in the table is the one to damage
net=$(awk 'NR > 1 && $6 ~ /^[0-9.]+$/ && $6 > 1.3 {print $1; exit}' "$ratios")
line=$(awk 'NR > 1 && $6 ~ /^[0-9.]+$/ && $6 > 1.3 {print NR; exit}' "$ratios")
piece=$(awk 'NR > 1 && $6 ~ /^[0-9.]+$/ && $6 > 1.3 {split($8, pieces, ","); print pieces[1]; exit}' "$ratios")
if [ -z "$net" ] || [ -z "$piece" ]; then
    echo "FAIL: no net over 1.3 in $ratios"
    exit 1
fi
echo "net to damage: $net (line $line), routed net $piece"

# A ratio that does not read
awk -v line="$line" 'NR == line {$6 = $6 "x"} {print}' "$ratios" > "$out/unread_row.ratios"
cp "$ratios.log" "$out/unread_row.ratios.log"
expect_fail unread_row "^error: line $line of the ratio table does not read" "$placed" "$routed" "$out/unread_row.ratios" "$guides"

# A net that the database does not hold
awk -v line="$line" 'NR == line {$1 = $1 "_gone"} {print}' "$ratios" > "$out/renamed.ratios"
cp "$ratios.log" "$out/renamed.ratios.log"
expect_fail renamed 'is missing in the placed database' "$placed" "$routed" "$out/renamed.ratios" "$guides"

# A row dropped, which the count in the log reveals
awk -v line="$line" 'NR != line' "$ratios" > "$out/dropped.ratios"
cp "$ratios.log" "$out/dropped.ratios.log"
expect_fail dropped '^error: the table holds [0-9]+ nets over 1.3, its log' "$placed" "$routed" "$out/dropped.ratios" "$guides"

# Guides cut inside a net
head -c 1000000 "$guides" | head -n -1 > "$out/cut.guide"
expect_fail cut_guides 'ends inside a net|does not read' "$placed" "$routed" "$ratios" "$out/cut.guide"
rm -f "$out/cut.guide"

# The wire of the net's first routed net removed from the database
FAULT_IN=$routed FAULT_OUT=$out/unrouted.odb FAULT_NET=$piece FAULT_KIND=unrouted \
    timeout 600 openroad -exit -no_splash -threads 1 tests/faults/wiring_damage.tcl > "$out/unrouted_damage.log" 2>&1
expect_fail unrouted 'has no routing' "$placed" "$out/unrouted.odb" "$ratios" "$guides"
rm -f "$out/unrouted.odb"

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
