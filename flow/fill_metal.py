"""Runs flow/fill_metal.drc for one layer on the open layout and writes only its fill."""
import sys

import pya

pya.Macro("flow/fill_metal.drc").run()
layout = pya.CellView.active().layout()
top = layout.top_cell()
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(layer + "_") and name.endswith("_FILL_CELL"):
        placed[name] = placed.get(name, 0) + instance.size()
for name in sorted(placed):
    print(f"{name}: {placed[name]}")
if not placed:
    print(f"ERROR: the {layer} fill placed nothing")
    sys.exit(1)

# only the fill layer, so that the layers' files can be read into one layout
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.no_empty_cells = True
options.deselect_all_layers()
options.add_layer(layout.layer(int(number), 22), pya.LayerInfo(int(number), 22))
layout.write(output, options)
print(f"wrote {output}")
