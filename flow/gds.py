"""Final DEF to GDS, with the kit's layouts of cells, pads and SRAMs."""
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
# The technology's LEF paths count from the DEF's folder, so they are given
# here in full: without them the GDS loses its vias with only a warning.
options.lefdef_config.lef_files = lef_files.split()
# Every macro gets its LEF geometry, even with a FOREIGN cell named: the kit's
# cells are replaced below, and the black box keeps it.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
boxes = black_boxes.split()

# LEF views of the cells make way for the kit's layouts. A black box keeps its
# LEF pins, which the map puts on drawing and pin datatypes, but not its
# obstructions.
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_"):
        continue
    if cell.name in boxes:
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == 4:
                cell.shapes(index).clear()
        continue
    cell.clear()

for path in gds_files.split():
    layout.read(path)

# No metal fill over a black box: its own layout brings its own. Activ and
# poly get no marker there, since LVS reads any shape on them as a device.
nofill = [8, 10, 30, 50, 67, 126, 134]
for instance in layout.cell(top).each_inst():
    if instance.cell.name in boxes:
        for number in nofill:
            layout.cell(top).shapes(layout.layer(number, 23)).insert(instance.bbox())

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

result.write(output)
print(f"wrote {output}: {result.cells()} cells")
