#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : which layout windows sign-off's DRC judged, over its runs
# ==============================================================================
#
# $PYTHON_EXE scripts/drc_windows.py DRC_DIR [DRC_DIR ...]
#
# Each DRC_DIR is the drc folder of a sign-off run (its windowN.gds clips and
# violations.txt). A window is named by the most common lower-left corner of
# its layers' boxes, to 0.5 um. Prints each run's count of windows, the count
# of distinct windows over all runs and the rules that its markers name.
# Exits 1 if a folder has no window or no marker list.

import collections
import glob
import os
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


def window_name(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 20 and box.height() < 20:
            votes[(round(box.left * 2) / 2, round(box.bottom * 2) / 2)] += 1
    if not votes:
        fail(f"no layer of {path} lies within a window")
    return votes.most_common(1)[0][0]


def main():
    if len(sys.argv) < 2:
        fail("usage: drc_windows.py DRC_DIR [DRC_DIR ...]")
    seen = collections.defaultdict(set)
    rules = collections.Counter()
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        markers = os.path.join(folder, "violations.txt")
        if not files or not os.path.isfile(markers):
            fail(f"{folder} holds no window clips or no violations.txt")
        names = {window_name(path) for path in files}
        for name in names:
            seen[name].add(folder)
        with open(markers) as channel:
            for line in channel:
                if line.strip():
                    rules[line.split()[0]] += 1
        print(f"{folder}: {len(files)} windows, {len(names)} distinct")
    print(f"distinct windows over all runs: {len(seen)}")
    print("rules with markers: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))


if __name__ == "__main__":
    main()
