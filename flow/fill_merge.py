"""Reads the layers' fill files into the layout and writes it."""
import pya

layout = pya.Layout()
layout.read(input_gds)
for path in fill_gds.split():
    layout.read(path)
if len(layout.top_cells()) != 1:
    raise SystemExit(f"ERROR: {len(layout.top_cells())} top cells after the merge")
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"wrote {output} with {layout.cells()} cells")
