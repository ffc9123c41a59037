#!/bin/sh
# Antenna check of a GDS with a stricter copy of the kit's KLayout antenna deck
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's antenna.drc lets a gate count a diode that only a higher metal joins, so it passes
# nets whose lower metal charges the gate unprotected while it is made. This copy, made from the
# kit's deck at run time (into OUTDIR, nothing of the kit is kept), lets no gate count a diode:
# every metal and via ratio is judged against the limits without a protection diode (Ant.b,
# Ant.d), wherever a diode stands. It is stricter than the process needs on nets that do have
# a diode on a lower layer, so a marker there is a net to read, not by itself a violation.
#
# Prints the markers by rule and exits 1 on any marker, on a missing or unreadable report,
# or when KLayout fails. About 26 min and 6 GB on the 119 MB release GDS (2 threads).
set -eu
gds=$1
top=$2
out=$3
mkdir -p "$out"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -s "$deck_dir/antenna.drc"
test -s "$gds"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"
# The three edits must each have taken
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area("; do
    grep -qF "$pattern" "$out/antenna_strict.drc" || { echo "ANTENNA FAIL: deck edit did not take: $pattern"; exit 1; }
done
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/antenna_strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$(realpath "$out")/antenna.lyrdb" -rd threads="${ANTENNA_THREADS:-2}" \
    > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; echo "ANTENNA FAIL: klayout stopped"; exit 1; }
python3 - "$out/antenna.lyrdb" <<'PY'
import collections, sys
import xml.etree.ElementTree as ET
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"ANTENNA FAIL: report not readable: {error}")
categories = root.find("categories")
rules = [c.find("name").text.strip("'") for c in (categories.iter("category") if categories is not None else [])
         if c.find("name") is not None]
if not any(rule.startswith("Ant.b_") for rule in rules):
    sys.exit(f"ANTENNA FAIL: no Ant.b rules in {sys.argv[1]}")
items = root.find("items")
markers = collections.Counter(i.find("category").text.strip("'") for i in (items if items is not None else []))
for rule, count in sorted(markers.items()):
    print(f"  {rule:18s} {count}")
print(f"ANTENNA {'FAIL' if markers else 'PASS'}: {sum(markers.values())} markers on {len(rules)} rules")
sys.exit(1 if markers else 0)
PY
