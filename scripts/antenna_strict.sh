#!/bin/sh
# Antenna check of a GDS with a stricter copy of the kit's KLayout antenna deck
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's antenna.drc gives a gate the higher limits of a protected gate (Ant.e, Ant.f) as soon
# as any diffusion over 0.16 um2 (a driver's or a diode's) shares its net, even where only a
# higher metal joins that diffusion to the gate. This copy, made from the kit's deck at run time
# (into OUTDIR, nothing of the kit is kept), judges every gate against the limits without a
# diode (Ant.b, Ant.d) and counts a diffusion only from the metal that joins it: a layer's ratio
# is taken as zero where the metal up to and including that layer joins the gate to more than
# 0.16 um2 of diffusion, and the cumulative ratios are summed from those. The gates and wire
# inside the SRAMs are read from the GDS like any other.
#
# Prints the markers by rule, then each marker with its gate's place and the cumulative ratio
# that its rule judges, and exits 1 on any marker, on a missing or unreadable report, or when
# KLayout fails. About 30 min and 6 GB on a release GDS (2 threads).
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
markers = collections.Counter()
listed = []
short = {"Metal": "m", "Via": "v", "TopMetal": "tm", "TopVia": "tv"}
for item in (items if items is not None else []):
    rule = item.find("category").text.strip("'")
    markers[rule] += 1
    values = [v.text or "" for v in item.iter("value")]
    where = ""
    ratio = ""
    for text in values:
        if text.startswith("polygon: (") and not where:
            points = [tuple(float(c) for c in p.split(",")) for p in text[10:].rstrip(")").split(";")]
            where = "at (%.1f, %.1f)" % (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    layer = rule.split("_", 1)[-1]
    key = None
    for name, abbr in short.items():
        if layer.startswith(name) and layer[len(name):].isdigit():
            key = abbr + layer[len(name):]
    for text in values:
        if text.startswith("[#") and "] float: " in text:
            name, number = text[2:].split("] float: ")
            if key is None:
                continue
            if name == key + "_ratio" and not ratio:
                ratio = "%.1f (%s)" % (float(number), name)
            if name.startswith("sum_") and name.endswith("_" + key):
                ratio = "%.1f (%s)" % (float(number), name)
    listed.append((rule, where, ratio))
for rule, count in sorted(markers.items()):
    print(f"  {rule:18s} {count}")
for rule, where, ratio in sorted(listed)[:500]:
    print(f"  marker {rule} {where or 'at (unknown)'}: {ratio or 'ratio not in report'}")
if len(listed) > 500:
    print(f"  ... {len(listed) - 500} more markers")
print(f"ANTENNA {'FAIL' if markers else 'PASS'}: {sum(markers.values())} markers on {len(rules)} rules")
sys.exit(1 if markers else 0)
PY
