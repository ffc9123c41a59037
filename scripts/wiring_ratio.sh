#!/bin/sh
# Usage: scripts/wiring_ratio.sh ROUTED_ODB TABLE [LIMIT]
# The OpenROAD log goes next to the table. The summary is printed, and the exit status is 0 only
# when OpenROAD exits cleanly and its last line is PASS.

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 ROUTED_ODB TABLE [LIMIT]" >&2
    echo FAIL
    exit 1
fi

log="$2.log"
mkdir -p "$(dirname "$2")"
rm -f "$2" "$log"

WIRING_ROUTED="$1" WIRING_TABLE="$2" WIRING_LIMIT="${3:-1.3}" \
    timeout 3600 openroad -exit -no_splash -threads 4 "$(dirname "$0")/wiring_ratio.tcl" > "$log" 2>&1
status=$?

sed -n '/^database:/,$p' "$log" | grep -v -x -E 'PASS|FAIL' | head -40
last=$(tail -n 1 "$log")
if [ $status -ne 0 ] || [ "$last" != PASS ]; then
    echo "FAIL (exit status $status, log $log)"
    exit 1
fi
echo PASS
