#!/usr/bin/env python3
# Prints the RTL files that design.json lists, as absolute paths or as given
import json
import os
import sys

relative = "--relative" in sys.argv[1:]
design_path = os.path.abspath([arg for arg in sys.argv[1:] if not arg.startswith("--")][0])
with open(design_path) as handle:
    design = json.load(handle)
root = os.path.dirname(design_path)
if relative:
    print(" ".join(design["files"]))
else:
    print(" ".join(os.path.join(root, name) for name in design["files"]))
