#!/bin/sh
# Usage: scripts/wiring_causes.sh PLACED_ODB ROUTED_ODB RATIO_TABLE GUIDES TABLE [LIMIT]
# RATIO_TABLE is what scripts/wiring_ratio.sh wrote for the same two databases, with its log beside
# it. GUIDES is the global router's route.guide, or - for none. CAUSES_MAP names another database
# to read the congestion map from.

if [ $# -lt 5 ] || [ $# -gt 6 ]; then
    echo "usage: $0 PLACED_ODB ROUTED_ODB RATIO_TABLE GUIDES TABLE [LIMIT]" >&2
    echo FAIL
    exit 1
fi

log="$5.log"
mkdir -p "$(dirname "$5")"
rm -f "$5" "$log"

CAUSES_PLACED="$1" CAUSES_ROUTED="$2" CAUSES_RATIOS="$3" CAUSES_GUIDES="$4" CAUSES_TABLE="$5" CAUSES_LIMIT="${6:-1.3}" \
    timeout 3600 openroad -exit -no_splash -threads 2 "$(dirname "$0")/wiring_causes.tcl" > "$log" 2>&1
status=$?

sed -n '/^database:/,$p' "$log" | grep -v -x -E 'PASS|FAIL'
grep '^error:' "$log"
last=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [ "$last" != PASS ]; then
    echo "FAIL (exit status $status, log $log)"
    exit 1
fi
echo PASS
