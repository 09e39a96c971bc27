#!/usr/bin/env python3
"""Write design.json with its RTL, bench, specification and model paths in the ECO's source copy.

eco_design.py DESIGN_JSON SOURCE_COPY [--frozen-rtl]: with --frozen-rtl the RTL
stays the release's, so that the ECO's bench runs on it.
"""
import json
import sys

design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip("/") + "/"
frozen_rtl = "--frozen-rtl" in sys.argv[3:]


def moved(path):
    return prefix + path if path.split("/")[0] in ("rtl", "tb", "doc") else path


if not frozen_rtl:
    design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
