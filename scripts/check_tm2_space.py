#!/usr/bin/env python3
"""TopMetal2 space beside lines wider than 5 um (the kit's recommended rule TM2.bR) in a GDS.

Exit status 1 on a marker, 2 when the layout cannot be read.
"""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

# rule TM2.bR of the kit's layout rules, in um
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def give_up(message):
    print(f"FAIL: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
args = parser.parse_args()

# TopMetal2's drawing layer alone, so that the fill and the cells' other
# layers are never read
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
options.set_layer_map(layer_map, False)
layout = db.Layout()
try:
    layout.read(args.gds, options)
except RuntimeError as error:
    give_up(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    give_up(f"{args.gds} has no cell {args.top}")
layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
if layer is None:
    give_up(f"{args.gds} has no TopMetal2")
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    give_up(f"{args.top} has no TopMetal2 shape")

# The kit's deck checks the wide parts against the whole layer with
# shielding on, and every wide part then shields itself, so that deck finds
# nothing even between two 10 um lines 3 um apart. The check is made here
# without shielding.
dbu = layout.dbu
half_width = round(WIDTH / 2 / dbu)
wide = metal.sized(-half_width).sized(half_width)
pairs = metal.separation_check(wide, round(SPACE / dbu), False, db.Region.Euclidian, None,
                               round(RUN / dbu) + 1, None, False)
markers = pairs.polygons(1).merged()

print(f"TopMetal2: {metal.count()} shapes, {wide.count()} wider than {WIDTH} um")
for marker in markers.each():
    box = marker.bbox()
    print(f"TM2.bR marker at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}), "
          f"{box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")
count = markers.count()
if count:
    print(f"FAIL: TM2.bR: {count} markers, under {SPACE} um beside a line wider than {WIDTH} um "
          f"over a run of more than {RUN} um")
    sys.exit(1)
print(f"TM2.bR: no marker, {SPACE} um or more beside every line wider than {WIDTH} um")
