"""Runs flow/fill_metal.drc for one layer on the open layout and writes only its fill."""
import sys

import pya

pya.Macro("flow/fill_metal.drc").run()
layout = pya.CellView.active().layout()
top = layout.top_cell()
fill_layer = layout.layer(int(number), 22)

# The fill goes into a layout of its own, which holds the top cell and the
# fill cells only, so that the layers' files can be read into one layout.
# With multi_origin the fill places some arrays at origins off the 5 nm
# drawing grid, mostly in the pad ring, and the deck's Offgrid rules flag
# every square of them. Those arrays are left out.
grid = int(round(0.005 / layout.dbu))
fill = pya.Layout()
fill.dbu = layout.dbu
fill_top = fill.create_cell(top.name)
fill_cells = {}
placed = {}
dropped = 0
dropped_shapes = 0
for instance in top.each_inst():
    name = instance.cell.name
    if not (name.startswith(layer + "_") and name.endswith("_FILL_CELL")):
        continue
    vectors = [instance.trans.disp]
    if instance.is_regular_array():
        vectors += [instance.a, instance.b]
    if any(vector.x % grid or vector.y % grid for vector in vectors):
        dropped += 1
        dropped_shapes += instance.size()
        continue
    if name not in fill_cells:
        cell = fill.create_cell(name)
        cell.shapes(fill.layer(int(number), 22)).insert(instance.cell.shapes(fill_layer))
        fill_cells[name] = cell.cell_index()
    array = instance.cell_inst.dup()
    array.cell_index = fill_cells[name]
    fill_top.insert(array)
    placed[name] = placed.get(name, 0) + instance.size()

for name in sorted(placed):
    print(f"{name}: {placed[name]}")
print(f"left out, off the 5 nm grid: {dropped} arrays, {dropped_shapes} shapes")
if not placed:
    print(f"ERROR: the {layer} fill placed nothing")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
fill.write(output, options)
print(f"wrote {output}")
