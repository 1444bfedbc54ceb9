#!/usr/bin/env python3
# ===========================================================================
# design_copy.py
# Design description of a patched copy, from the root
# ===========================================================================
"""design_copy.py DESIGN_JSON PREFIX: rewrites the copy's own paths in place."""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


# Sources, bench, cases, specification and model are the copy's; the flow
# settings stay the project's own.
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench.get(key, [])]
for key in ("spec", "model"):
    if key in design:
        design[key] = moved(design[key])

json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
print(f"design_copy: {path} points into {prefix}")
