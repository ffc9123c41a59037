#!/bin/sh
# Damaged copies of a floorplan check log, each of which the listed-miss gate must reject
# usage: listed_misses.sh CHECK_LOG ITEM=ROW...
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

# An unlisted item fails beside the listed one
sed 's/^PASS pins:/FAIL pins:/; s/^FAIL summary: \([0-9]*\)/FAIL summary: X\1/' "$log" > "$work/unlisted.log"
count=$(grep -c '^FAIL [a-z_]*:' "$work/unlisted.log")
sed -i "s/^FAIL summary: X[0-9]*/FAIL summary: $((count - 1))/" "$work/unlisted.log"
expect_fail unlisted_item --log "$work/unlisted.log" "$@"

# The check stopped before its summary
grep -v '^\(PASS\|FAIL\) summary' "$log" > "$work/truncated.log"
expect_fail truncated_log --log "$work/truncated.log" "$@"

# A listed item that passes
sed 's/^FAIL utilization:/PASS utilization:/' "$log" | sed '/^FAIL summary/d' > "$work/passing.log"
echo "PASS summary: every check passed" >> "$work/passing.log"
expect_fail listed_item_passes --log "$work/passing.log" "$@"

# A listed item whose row is not in signoff/pending
sed 's/^floorplan_utilization /floorplan_removed /' signoff/pending > "$work/pending"
expect_fail row_missing --log "$log" "$@" --pending "$work/pending"

# A line that does not parse
sed 's/^PASS aspect:/PASS aspect ratio/' "$log" > "$work/garbled.log"
expect_fail garbled_line --log "$work/garbled.log" "$@"

# No log at all
expect_fail missing_log --log "$work/none.log" "$@"

exit $status
