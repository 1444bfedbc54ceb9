#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py
# Structural twins between a netlist and its resynthesis
# ===========================================================================
"""eco_cones.py RELEASED.v PATCHED.v PATTERN...

Gives every net of both gate netlists a structural key (cell function and
the keys of its inputs, from flops, ports and macros, through buffers), and
prints how many gates of the patched netlist have a twin in the released one,
how many register inputs changed their key, and the size of the fan-in cones
of the registers that match PATTERN, cut at nets that have a twin.
"""

import collections
import fnmatch
import glob
import os
import re
import sys

sys.setrecursionlimit(200000)

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
outputs = collections.defaultdict(set)
lefs = glob.glob(os.path.join(platform, "*.lef"))
if not lefs:
    sys.exit(f"FAIL eco_cones: no LEF under {platform}")
for lef in lefs:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[macro].add(pin)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(,|$)", re.S)
keys = {}


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"FAIL eco_cones: {path} has assign statements")
        self.cells = {}
        for match in CELL.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net for pin, net, _ in PIN.findall(body)}
            self.cells[clean(name)] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[clean(net)] = (name, pin)
        self.memo = {}

    def key(self, net):
        net = clean(net)
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            item = ("input", net)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            function = re.sub(r"x\d+(p\d+)?f?$", "", re.sub(r"_ASAP7_75t_\w+$", "", master))
            if SEQUENTIAL.match(master):
                item = ("register", name, pin)
            elif function.startswith(("BUF", "HB")):
                source = [value for other, value in pins.items() if other not in outputs[master]]
                self.memo[net] = None
                result = self.key(source[0])
                self.memo[net] = result
                return result
            else:
                self.memo[net] = None
                inputs = tuple((other, self.key(value)) for other, value in sorted(pins.items())
                               if other not in outputs[master])
                item = ("gate", function, pin, inputs)
        result = keys.setdefault(item, len(keys))
        self.memo[net] = result
        return result


released = Netlist(sys.argv[1])
patched = Netlist(sys.argv[2])
patterns = sys.argv[3:]
if not released.cells or not patched.cells:
    sys.exit("FAIL eco_cones: an empty netlist")

twins = {released.key(net) for net in released.driver}
gates = [(name, net) for net, (name, pin) in patched.driver.items()
         if not SEQUENTIAL.match(patched.cells[name][0])]
unmatched = [name for name, net in gates if patched.key(net) not in twins]

changed = []
new = []
for name, (master, pins) in patched.cells.items():
    if not SEQUENTIAL.match(master):
        continue
    if name not in released.cells:
        new.append(name)
        continue
    old_pins = released.cells[name][1]
    for pin, net in pins.items():
        if pin in outputs[master]:
            continue
        if pin not in old_pins or patched.key(net) != released.key(old_pins[pin]):
            changed.append(name)
            break

selected = [name for name, (master, pins) in patched.cells.items()
            if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
cone = set()
stack = []
for name in selected:
    master, pins = patched.cells[name]
    stack += [net for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK"]
while stack:
    net = clean(stack.pop())
    if net not in patched.driver or patched.key(net) in twins:
        continue
    name, pin = patched.driver[net]
    master, pins = patched.cells[name]
    if SEQUENTIAL.match(master) or name in cone:
        continue
    cone.add(name)
    stack += [value for other, value in pins.items() if other not in outputs[master]]

print(f"gates of the patched netlist        {len(gates):8d}")
print(f"  without a structural twin         {len(unmatched):8d}")
print(f"new registers                       {len(new):8d}")
print(f"registers whose inputs changed key  {len(changed):8d}")
print(f"registers selected                  {len(selected):8d}")
print(f"  cells of their cones, cut at twins{len(cone):8d}")
