#!/bin/sh
# Runs the function bench of this checkout's cases on the RTL of an earlier commit and prints
# the acquisition case's center checks, which must report errors on an RTL without the mend of
# the timing walk (the center runs of WALK_RUNS in model/make_cases.py).
#
# usage: runs/lock_walk/old_rtl_bench.sh COMMIT OUT
#   COMMIT  a commit whose rtl/ is run, for example 058fbfa (the RTL of release 2.2)
#   OUT     an empty or new folder outside the checkout
# Every beat of the cases also differs from the old RTL, since the cases come from the
# model of this checkout; only the center_* check lines speak of the walk.
set -eu
commit=$1
out=$2
top=$(git rev-parse --show-toplevel)
mkdir -p "$out"
tree="$out/tree"
rm -rf "$tree"
mkdir -p "$tree"
(cd "$top" && git ls-files | tar cf - -T -) | tar xf - -C "$tree"
rm -rf "$tree/rtl"
mkdir -p "$tree/rtl"
(cd "$top" && git archive "$commit" rtl) | tar xf - -C "$tree"
cd "$tree"
status=0
signoff run signoff/cpm_sync.toml --only bench -j 4 --out "$out/bench" > "$out/bench.log" 2>&1 || status=$?
log="$out/bench/bench/run.case=acquisition.log"
test -f "$log" || { echo "FAIL no acquisition case log (signoff exit $status)"; exit 1; }
grep '^check center_' "$log" || { echo "FAIL no center check lines in $log"; exit 1; }
if grep -Eq '^check center_(index|lane): [1-9]' "$log"; then
    echo "center checks fail on the RTL of $commit"
else
    echo "center checks pass on the RTL of $commit"
fi
