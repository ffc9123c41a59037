#!/bin/sh
# Writes a PNG of a placed or routed database: scripts/layout_picture.sh DB.odb OUT.png
set -eu
db=$1
out=$2
work=build/picture
mkdir -p "$work"
platform=$FLOW_HOME/platforms/ihp-sg13g2

echo "read_db $db
write_def $work/layout.def" > "$work/write_def.tcl"
openroad -exit -no_splash -threads 1 "$work/write_def.tcl" > "$work/write_def.log" 2>&1

python3 scripts/layout_picture.py "$work/layout.def" "$out" 900 \
    "$platform/lef/sg13g2_stdcell.lef" \
    "$platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
    "$platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
test -s "$out"
