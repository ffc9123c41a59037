#!/bin/sh
# Scan shift simulation of the gate-level cpm_sync in Icarus
# Usage: [SCAN_DAMAGE=tests/faults/scan_...] [SCAN_TIME_LIMIT=seconds] scripts/scan_shift.sh NETLIST.v|DATABASE.odb scan_chains.txt
set -eu

netlist=${1:-}
chains=${2:-}
damage=${SCAN_DAMAGE:-}

fail() {
    echo "SCAN SHIFT FAIL $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f "$chains" ] || fail "no chain list '$chains'"
[ -z "$damage" ] || [ -f "$damage" ] || fail "no damage script '$damage'"

out=build/scan-sim/$(basename "${netlist%.*}")
[ -z "$damage" ] || out=$out-$(basename "${damage%.*}")
rm -rf "$out"
mkdir -p "$out"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$model" ] || fail "no kit model $model"
done

# Netlist from the database
case "$netlist" in
*.odb)
    SCAN_ODB=$netlist SCAN_NETLIST=$out/cpm_sync.v \
        timeout 600 openroad -exit -no_splash -threads 4 scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 ||
        fail "no netlist written from $netlist, see $out/netlist.log"
    source=$out/cpm_sync.v
    ;;
*)
    source=$netlist
    ;;
esac

# Damage
# A damaged netlist must make the run fail.
case "$damage" in
"") ;;
*.sed)
    sed -f "$damage" "$source" > "$out/cpm_sync_damaged.v" || fail "damage $damage did not apply"
    ;;
*.sh)
    sh "$damage" "$chains" "$source" "$out/cpm_sync_damaged.v" || fail "damage $damage did not apply"
    ;;
*)
    fail "unknown damage script $damage"
    ;;
esac
if [ -n "$damage" ]; then
    ! cmp -s "$source" "$out/cpm_sync_damaged.v" || fail "damage $damage changed nothing"
    diff "$source" "$out/cpm_sync_damaged.v" | head -8
    source=$out/cpm_sync_damaged.v
fi

# Chain list
# Every line is a chain header or a flop of the chain above, and a header's count must match its flops.
awk '
    function bad(why) { print "SCAN SHIFT FAIL " FILENAME " line " FNR ": " why; failed = 1; exit 1 }
    /^chain [0-9]+ scan_in\[[0-9]+\] scan_out\[[0-9]+\] [0-9]+$/ {
        if (chain >= 0 && count != expected) bad("chain " chain " lists " count " flops, header says " expected)
        chain++
        if ($2 != chain || $3 != "scan_in[" chain "]" || $4 != "scan_out[" chain "]") bad("chain " chain " expected")
        expected = $5
        count = 0
        print "+length" chain "=" $5 > lengths
        next
    }
    /^  [^ ]+$/ && chain >= 0 { count++; total++; next }
    { bad("unparsed: " substr($0, 1, 80)) }
    END {
        if (failed) exit 1
        if (chain != 7) { print "SCAN SHIFT FAIL " FILENAME " has " chain + 1 " chains, not 8"; exit 1 }
        if (count != expected) { print "SCAN SHIFT FAIL chain " chain " lists " count " flops, header says " expected; exit 1 }
        print total > flops
    }
' chain=-1 lengths="$out/lengths.txt" flops="$out/listed_flops.txt" "$chains" || exit 1

# Flops in the netlist
scan_flops=$(grep -c -E '^ *sg13g2_sdfrbpq_[12] ' "$source" || true)
other_storage=$(grep -c -E '^ *sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfbbp|dlhq|dlhr|dlhrq|dllr|dllrq)_[0-9] ' "$source" || true)
listed=$(cat "$out/listed_flops.txt")
echo "netlist $source has $scan_flops scan flops and $other_storage other storage cells, the chain list $listed flops"
[ "$scan_flops" -eq "$listed" ] || fail "the chain list holds $listed flops, the netlist $scan_flops"
[ "$other_storage" -eq 0 ] || fail "$other_storage flip-flops or latches are not scan flops"

# Delayed scan flops
# The bench wraps each kit flop with a Q delay, because zero-delay models race behind a clock tree.
sed -E 's/^( *)sg13g2_sdfrbpq_([12]) /\1sg13g2_sdfrbpq_\2_delayed /' "$source" > "$out/cpm_sync_sim.v"

# Compile
timeout 1200 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    tb/scan_shift_tb.sv "$out/cpm_sync_sim.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 ||
    { tail -5 "$out/compile.log"; fail "compile, see $out/compile.log"; }

# Icarus ignores the kit's ifnone edge paths, which carry no delay anyway. Any other message fails the run.
if grep -v -q 'sg13g2_stdcell.v:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported.$' "$out/compile.log"; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -5
    fail "unexpected compiler messages, see $out/compile.log"
fi

# Simulate
status=0
timeout "${SCAN_TIME_LIMIT:-1800}" vvp -n "$out/scan_shift.vvp" $(cat "$out/lengths.txt") > "$out/run.log" 2>&1 || status=$?
grep -E '^(chain|balance|SCAN SHIFT)' "$out/run.log" | head -20
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $out/run.log"
if grep -v -q -E '^(chain [0-7] |balance |SCAN SHIFT |tb/scan_shift_tb.sv:[0-9]+: \$finish called at )' "$out/run.log"; then
    fail "unexpected simulator messages, see $out/run.log"
fi
[ "$(grep -c -E '^chain [0-7] .* PASS$' "$out/run.log")" -eq 8 ] || exit 1
grep -q '^balance .* PASS$' "$out/run.log" || exit 1
grep -q '^SCAN SHIFT PASS' "$out/run.log" || exit 1
