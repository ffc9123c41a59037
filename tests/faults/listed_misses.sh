#!/bin/sh
# Damaged copies of a floorplan check log, each of which the listed-miss gate must reject
# usage: listed_misses.sh CHECK_LOG [ITEM=ROW ...]
set -u
log=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
gate="python3 scripts/listed_misses.py --pending signoff/pending"
status=0

expect_fail() {
    name=$1
    shift
    if $gate "$@" > "$work/$name.out" 2>&1; then
        echo "FAIL listed_misses: the gate passed $name"
        status=1
    else
        echo "PASS listed_misses: the gate rejects $name ($(grep -m1 '^FAIL' "$work/$name.out"))"
    fi
}

# The log with the pins item failed as well, and the summary counting it
failed=$(grep -c '^FAIL [a-z_]*:' "$log")
grep -v '^\(PASS\|FAIL\) summary' "$log" | sed 's/^PASS pins:/FAIL pins:/' > "$work/pins.log"
echo "FAIL summary: $((failed + 1)) checks failed" >> "$work/pins.log"

# An unlisted item fails
expect_fail unlisted_item --log "$work/pins.log" "$@"

# A listed item whose row is not in signoff/pending
expect_fail row_missing --log "$work/pins.log" "$@" pins=no_such_row

# A listed item that passes
expect_fail listed_item_passes --log "$log" "$@" aspect=floorplan_utilization

# The check stopped before its summary
grep -v '^\(PASS\|FAIL\) summary' "$log" > "$work/truncated.log"
expect_fail truncated_log --log "$work/truncated.log" "$@"

# A summary that disagrees with the items
sed 's/^PASS pins:/FAIL pins:/' "$log" > "$work/summary.log"
expect_fail summary_count --log "$work/summary.log" "$@" pins=floorplan_utilization

# A line that does not parse
sed 's/^PASS aspect:/PASS aspect ratio/' "$log" > "$work/garbled.log"
expect_fail garbled_line --log "$work/garbled.log" "$@"

# No log at all
expect_fail missing_log --log "$work/none.log" "$@"

exit $status
