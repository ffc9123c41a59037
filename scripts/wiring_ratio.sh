#!/bin/sh
# Usage: scripts/wiring_ratio.sh PLACED_ODB ROUTED_ODB TABLE [LIMIT]
# PLACED_ODB is the database after detailed placement, before the clock tree (3_place.odb), and
# ROUTED_ODB the routed one. The OpenROAD log goes next to the table. The summary is printed, and
# the exit status is 0 only when OpenROAD exits cleanly and its last line is PASS.

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 PLACED_ODB ROUTED_ODB TABLE [LIMIT]" >&2
    echo FAIL
    exit 1
fi

log="$3.log"
mkdir -p "$(dirname "$3")"
rm -f "$3" "$log"

WIRING_PLACED="$1" WIRING_ROUTED="$2" WIRING_TABLE="$3" WIRING_LIMIT="${4:-1.3}" \
    timeout 3600 openroad -exit -no_splash -threads 4 "$(dirname "$0")/wiring_ratio.tcl" > "$log" 2>&1
status=$?

sed -n '/^database:/,$p' "$log" | grep -v -x -E 'PASS|FAIL' | head -50
last=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [ "$last" != PASS ]; then
    echo "FAIL (exit status $status, log $log)"
    exit 1
fi
echo PASS
