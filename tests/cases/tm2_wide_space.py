#!/usr/bin/env python3
"""Writes a GDS with TopMetal2 pairs on both sides of rule TM2.bR; one pair breaks it."""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

# (width, gap, parallel run) of each pair in um
PAIRS = [
    (10.0, 3.0, 1000.0),  # the old core ring: breaks the rule
    (10.0, 5.0, 1000.0),  # the ring at 5 um
    (10.0, 3.0, 40.0),    # a run of 50 um or less
    (5.0, 3.0, 1000.0),   # lines of 5 um, not wider
    (4.0, 2.0, 1000.0),   # the grid's stripes at the plain minimum
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
layer = layout.layer(*TOPMETAL2)
y = 0.0
for width, gap, run in PAIRS:
    top.shapes(layer).insert(db.DBox(0.0, y, run, y + width))
    top.shapes(layer).insert(db.DBox(0.0, y + width + gap, run, y + 2 * width + gap))
    y += 2 * width + gap + 50.0
layout.write(sys.argv[1])
