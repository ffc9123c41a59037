#!/usr/bin/env python3
"""Fault input for scripts/antenna_strict.sh (make antenna-strict-fails).

Writes a GDS whose top cell 'bad' holds one sg13g2_inv_1 (instanced from the kit's GDS, read
at run time) with a 20 x 20 um Metal2 plate on its input A through one Via1: a ratio of about
1,650 against the gate area of 0.2418 um2, far over the limit of 200.

Usage: antenna_plate.py OUT.gds   (run with $PYTHON_EXE, which has the klayout module)
"""
import os
import sys

import klayout.db as db

kit = db.Layout()
kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("bad")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(kit.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))


def box(x1, y1, x2, y2):
    return db.Box(*(int(round(value / layout.dbu)) for value in (x1, y1, x2, y2)))


top.shapes(layout.layer(8, 0)).insert(box(0.31, 1.52, 0.625, 1.85))    # Metal1 on pin A
top.shapes(layout.layer(19, 0)).insert(box(0.37, 1.59, 0.56, 1.78))    # Via1
top.shapes(layout.layer(10, 0)).insert(box(0.2, 1.5, 20.2, 21.5))      # Metal2 plate
layout.write(sys.argv[1])
