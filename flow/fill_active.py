"""Activ and GatPoly fill in tiles, outside every cell, pad and black box."""
import re
import sys

import pya

layout = pya.Layout()
layout.read(input_gds)
chip = layout.cell(top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(width, height):
    return pya.Box(-um(width / 2), -um(height / 2), um(width / 2), um(height / 2))


# fill area
# Inside the seal ring and outside the bounding box of every placed cell, so
# that nothing inside a cell is read. The margin of 0.9 um and the half
# spacing in each tile's footprint (at least 0.21 um for Activ and 0.4 um
# for GatPoly) give the 1.1 um that fill keeps from contacts, poly, implants
# and well edges. PWell:block wants 1.5 um and is cut out on its own.
margin = um(0.9)
seal = pya.Region(chip.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
area = seal.holes().sized(-margin)

skip = re.compile(r"^VIA_|_FILL_CELL$|^sealring$")
outlines = pya.Region()
for instance in chip.each_inst():
    if not skip.search(instance.cell.name):
        outlines.insert(instance.bbox())
area -= outlines.sized(margin)
area -= pya.Region(chip.begin_shapes_rec(layout.layer(46, 21))).sized(um(1.5))

for layer in (1, 5):
    area -= pya.Region(chip.shapes(layout.layer(layer, 23)))
area.merge()

# tiles
# Each tile holds an Activ bar with a GatPoly bar along it, ending 0.3 um
# past the Activ at both ends, as the end-cap rule wants 0.18 um where poly
# fill crosses Activ fill. Bars stay under the 5 um maximum width. A tile's
# footprint carries half of each spacing rule round its shapes (Activ 0.42 um,
# GatPoly 0.8 um), so shapes in touching footprints keep their spacing.
# Long bars come first, as the poly ends cost Activ, then shorter ones go
# into what is left.
tiles = [
    ("ActGatP_L_FILL_CELL", 20.0, 5.0),
    ("ActGatP_M_FILL_CELL", 6.0, 5.0),
    ("ActGatP_S_FILL_CELL", 3.0, 2.42),
]
left = area
for name, length, height in tiles:
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(1, 22)).insert(box(length - 1.4, height - 0.42))
    cell.shapes(layout.layer(5, 22)).insert(box(length - 0.8, height - 0.8))
    # Without a fixed origin each piece of the area gets its own grid, which
    # is still the same on every run.
    rest = pya.Region()
    chip.fill_region(left, cell.cell_index(), box(length, height), None, rest, pya.Vector(), None)
    left = rest

# report
placed = {name: 0 for name, _, _ in tiles}
for instance in chip.each_inst():
    if instance.cell.name in placed:
        placed[instance.cell.name] += instance.size()
die = chip.dbbox().area()
for layer, name in ((1, "Activ"), (5, "GatPoly")):
    added = pya.Region(chip.begin_shapes_rec(layout.layer(layer, 22))).area() * dbu * dbu
    print(f"{name} fill {added / 1e6:.4f} mm2, {100 * added / die:.2f}% of the die")
print(f"tiles: {placed}")
if not all(placed.values()):
    print("ERROR: a tile was placed nowhere")
    sys.exit(1)

# no time stamps, so that equal inputs give equal files
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"wrote {output}")
