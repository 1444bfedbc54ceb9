#!/usr/bin/env python3
# ===========================================================================
# lef_pins_compare.py
# Pins of two abstract views compared
# ===========================================================================
"""lef_pins_compare.py REFERENCE.lef NEW.lef

Compares every PIN of the two views (direction, use, and each layer's
rectangles) and the SIZE of the macro. Prints PASS or FAIL lines.
"""

import re
import sys


def pins_of(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        fields = {key: re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M) for key in ("DIRECTION", "USE")}
        pins[name] = ({key: (value.group(1) if value else None) for key, value in fields.items()},
                      sorted(shapes))
    if not pins or not size:
        sys.exit(f"FAIL lef_pins_compare: no PIN or SIZE in {path}")
    return size.groups(), pins


reference_size, reference = pins_of(sys.argv[1])
new_size, new = pins_of(sys.argv[2])
faults = []
if reference_size != new_size:
    faults.append(f"size {' x '.join(reference_size)} against {' x '.join(new_size)}")
for name in sorted(set(reference) | set(new)):
    if name not in new:
        faults.append(f"{name} missing")
    elif name not in reference:
        faults.append(f"{name} added")
    elif reference[name] != new[name]:
        faults.append(f"{name} differs")
if faults:
    print(f"FAIL lef_pins_compare: {len(faults)} differences: {', '.join(faults[:8])}")
    sys.exit(1)
print(f"PASS lef_pins_compare: {len(new)} pins and the size {' x '.join(new_size)} equal")
