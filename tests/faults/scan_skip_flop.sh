#!/bin/sh
# Chain 4 loses one link, as its 401st flop takes SCD from the net that feeds the 400th
# Usage: tests/faults/scan_skip_flop.sh CHAIN_LIST NETLIST DAMAGED_NETLIST
set -eu

chains=$1
netlist=$2
damaged=$3

# Flop names as write_verilog spells them
names=$(awk '/^chain /{chain = $2; position = 0; next} chain == 4 {position++; if (position == 400 || position == 401) {gsub(/\\/, "", $1); print $1}}' "$chains")
skipped=$(echo "$names" | sed -n 1p)
receiver=$(echo "$names" | sed -n 2p)
[ -n "$skipped" ] || exit 1
[ -n "$receiver" ] || exit 1

# Two passes, the first finds the net and the second moves the pin
awk -v skipped="$skipped" -v receiver="$receiver" '
    function block_of(name) { return $2 == name || $2 == "\\" name }
    FNR == 1 { pass++ }
    $1 ~ /^sg13g2_sdfrbpq_[12]$/ { inside = block_of(skipped) ? "skipped" : block_of(receiver) ? "receiver" : "" }
    pass == 1 && inside == "skipped" && match($0, /\.SCD\([^)]*\)/) { feed = substr($0, RSTART, RLENGTH) }
    pass == 2 && inside == "receiver" && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, feed); moved++ }
    pass == 2 { print }
    /;$/ { inside = "" }
    END { if (feed == "" || moved != 1) exit 1 }
' "$netlist" "$netlist" > "$damaged"
