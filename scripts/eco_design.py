#!/usr/bin/env python3
"""Write design.json with its RTL, bench, specification and model paths in the ECO's source copy."""
import json
import sys

design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip("/") + "/"


def moved(path):
    return prefix + path if path.split("/")[0] in ("rtl", "tb", "doc") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
