"""Picture of an ECO's cells on the die, from two DEF files.

usage: eco_picture.py START.def ECO.def LEF_DIR_OR_FILE... -o PICTURE.png [--width N]

Cells are matched by instance name. A cell that is in the ECO's DEF only is
drawn red, one in the start DEF only blue (its place in the start), and one
in both grey, or orange where it stands elsewhere or has another master.
Blocks that are not core cells in their LEF (macros, pads, I/O fill) are
drawn dark, and fill cells are left out. The sizes
come from the LEF files given. Run with the klayout Python module
($PYTHON_EXE).
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SKIPPED = re.compile(r"^sg13g2_(fill|decap|filler)")
COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def lef_sizes(paths):
    """MACRO name -> (width, height, is a core cell) in microns, from every LEF given"""
    files = []
    for path in paths:
        files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    if not files:
        sys.exit("eco_picture: no LEF file given")
    sizes = {}
    for name in files:
        macro = None
        core = False
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    core = False
                elif len(words) >= 2 and words[0] == "CLASS" and macro:
                    core = words[1].rstrip(";") == "CORE"
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")), core)
    return sizes


def read_def(path):
    """die box and {instance: (master, x, y, orient)} in DEF units, and the units"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"eco_picture: {path} lacks UNITS, DIEAREA or COMPONENTS")
    cells = {}
    statements = section.group(2).split(";")
    for statement in statements:
        if not statement.strip():
            continue
        match = COMPONENT.search(statement)
        if not match:
            if "UNPLACED" in statement:
                sys.exit(f"eco_picture: unplaced component in {path}: {statement.strip()[:80]}")
            sys.exit(f"eco_picture: unread component in {path}: {statement.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    if len(cells) != int(section.group(1)):
        sys.exit(f"eco_picture: {path} declares {section.group(1)} components, {len(cells)} read")
    return int(units.group(1)), tuple(int(v) for v in die.groups()), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, start = read_def(args.start)
    units_eco, die_eco, eco = read_def(args.eco)
    if units != units_eco or die != die_eco:
        sys.exit("eco_picture: the two DEF files have other units or die areas")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("ECO")
    layers = {kind: layout.layer(number, 0) for number, kind in
              enumerate(["die", "macro", "kept", "changed", "removed", "added"], start=1)}

    counts = {"kept": 0, "changed": 0, "removed": 0, "added": 0, "macro": 0}
    missing = set()

    def box(master, x, y, orient):
        if master not in sizes:
            missing.add(master)
            return None
        width, height, _ = sizes[master]
        width, height = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]).enlarged(units * 2, units * 2))
    for name, (master, x, y, orient) in eco.items():
        if SKIPPED.match(master):
            continue
        shape = box(master, x, y, orient)
        if shape is None:
            continue
        if not sizes[master][2]:
            kind = "macro"
        elif name not in start:
            kind = "added"
        elif start[name] != (master, x, y, orient):
            kind = "changed"
        else:
            kind = "kept"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(shape)
    for name, (master, x, y, orient) in start.items():
        if name in eco or SKIPPED.match(master):
            continue
        shape = box(master, x, y, orient)
        if shape is None:
            continue
        counts["removed"] += 1
        top.shapes(layers["removed"]).insert(shape)
    if missing:
        sys.exit("eco_picture: no LEF size for " + ", ".join(sorted(missing)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    style = {"die": (0x000000, False), "macro": (0x505050, True), "kept": (0xc8c8c8, True),
             "changed": (0xff9900, True), "removed": (0x1f4fff, True), "added": (0xe00000, True)}
    for number, kind in enumerate(["die", "macro", "kept", "changed", "removed", "added"], start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        color, filled = style[kind]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if filled else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, args.width, args.width)
    print("eco_picture: {} kept, {} moved or resized, {} removed, {} added, {} macros and pads; {}".format(
        counts["kept"], counts["changed"], counts["removed"], counts["added"], counts["macro"], args.output))


if __name__ == "__main__":
    main()
