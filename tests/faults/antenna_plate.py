#!/usr/bin/env python3
"""Fault input for scripts/antenna_strict.sh (make antenna-strict-fails).

Writes a GDS whose top cell 'bad' holds three sg13g2_inv_1 (instanced from the kit's GDS, read
at run time), each with a 20 x 20 um Metal2 plate on its input A through one Via1: a ratio of
about 1,650 against the gate area of 0.2418 um2, far over the limit of 200.
  - x = 0 um: the plate alone. The check must mark this gate.
  - x = 40 um: an sg13g2_antennanp whose pin joins the plate through its own Via1, so that the
    diode is joined from Metal2 on. The check must not mark this gate.
  - x = 80 um: an sg13g2_antennanp 25 um to the east, joined to the plate only through a
    Metal3 strip (Via1, a Metal2 island and Via2 at the diode, Via2 down to the plate). The
    kit's deck counts that diode for the Metal2 plate; the check must mark this gate.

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
cells = {}
for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
    cells[name] = layout.create_cell(name)
    cells[name].copy_tree(kit.cell(name))

METAL1, VIA1, METAL2, VIA2, METAL3 = (layout.layer(n, 0) for n in (8, 19, 10, 29, 30))


def place(name, x):
    top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(int(round(x / layout.dbu)), 0)))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.Box(*(int(round(value / layout.dbu)) for value in (x1, y1, x2, y2))))


def plated_inverter(x):
    place("sg13g2_inv_1", x)
    box(METAL1, x + 0.31, 1.52, x + 0.625, 1.85)   # Metal1 on pin A
    box(VIA1, x + 0.37, 1.59, x + 0.56, 1.78)
    box(METAL2, x + 0.2, 1.5, x + 20.2, 21.5)      # Metal2 plate


# The plate alone
plated_inverter(0.0)

# A diode under the plate, joined through Via1 from its pin A (Metal1 0.38..0.63 x 1.13..2.68)
plated_inverter(40.0)
place("sg13g2_antennanp", 50.0)
box(VIA1, 50.41, 1.9, 50.6, 2.09)

# A diode joined only through Metal3
plated_inverter(80.0)
place("sg13g2_antennanp", 105.0)
box(VIA1, 105.41, 1.6, 105.6, 1.79)
box(METAL2, 105.3, 1.5, 105.75, 1.9)               # island over the diode's pin
box(VIA2, 105.43, 1.6, 105.62, 1.79)
box(METAL3, 89.8, 1.5, 105.8, 1.9)                 # strip from the island to over the plate
box(VIA2, 90.0, 1.6, 90.19, 1.79)                  # down to the plate
layout.write(sys.argv[1])
