#!/usr/bin/env python3
"""Writes the design file of the patched copy, with every source path under that copy."""
import json
import sys

source, prefix, output = sys.argv[1:4]
design = json.load(open(source))

def moved(path):
    return f"{prefix}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]

with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
