#!/usr/bin/env python3
"""Point a copied design file at the copy's sources."""
import json
import sys

path, root = sys.argv[1], sys.argv[2]
design = json.load(open(path))


def moved(name):
    if name.startswith(("rtl/", "tb/")):
        return f"{root}/{name}"
    return name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc", [])]
json.dump(design, open(path, "w"), indent=2)
print(f"eco: {path} names the sources under {root}")
