#!/usr/bin/env python3
"""Print the design file of a patched copy, with its RTL and bench under the copy's folder."""
import json
import sys

folder = sys.argv[1].rstrip("/")
with open(f"{folder}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
