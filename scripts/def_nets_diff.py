#!/usr/bin/env python3
# ==============================================================================
# def_nets_diff.py : nets whose wiring differs between two DEFs
# ==============================================================================
"""Usage: def_nets_diff.py BEFORE_DEF AFTER_DEF ALLOWED_NETS [CHANGED_OUT]

ALLOWED_NETS lists one net a line. Fails if a net outside it was added,
removed or rewired, or if either DEF has no NETS section.
"""

import sys


def fail(message):
    print(f"FAIL def_nets_diff: {message}")
    sys.exit(1)


def nets(path):
    entries = {}
    inside = False
    name = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                return entries
            if text.startswith("- ") and name is None:
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                entries[name] = "\n".join(lines)
                name = None
    fail(f"no complete NETS section in {path}")


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: def_nets_diff.py BEFORE_DEF AFTER_DEF ALLOWED_NETS [CHANGED_OUT]")
    before, after = nets(sys.argv[1]), nets(sys.argv[2])
    try:
        allowed = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    except OSError as error:
        fail(str(error))
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    outside = [name for name in changed if name not in allowed]
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as handle:
            handle.writelines(f"{name}\n" for name in changed)
    if outside:
        fail(f"{len(outside)} nets outside the plan changed: {' '.join(outside[:10])}")
    print(f"PASS def_nets_diff: {len(changed)} of {len(after)} nets changed, all {len(allowed)} planned ones allowed")


if __name__ == "__main__":
    main()
