#!/usr/bin/env python3
"""Count the distinct 10 um windows that sign-off's deck ran on over several
drc folders (one per `signoff run --only drc --seed N`).

Each window file holds the cells and wires around one window. The deck's
windows split the die into ceil(W / 10) columns and ceil(H / 10) rows of
equal size (17 x 13 of 9.61 x 9.64 um here). A file's window is the one
that holds the median centre of its per-layer boxes, leaving out the die boundary and any layer box wider or
taller than 30 um (straps that cross the whole die). Prints one line per
folder and the union; fails on a folder with no window file, or a window
file whose centre cannot be found.

Usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER... [--die W H]
"""
import glob
import math
import statistics
import sys

import klayout.db as db


def window_of(path, pitch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 30 or box.height() > 30:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"drc_windows: FAIL no window box in {path}")
    return (math.floor(statistics.median(xs) / pitch[0]), math.floor(statistics.median(ys) / pitch[1]))


def main(argv):
    die = (163.296, 125.28)
    if "--die" in argv:
        at = argv.index("--die")
        die = (float(argv[at + 1]), float(argv[at + 2]))
        argv = argv[:at] + argv[at + 3:]
    if not argv:
        raise SystemExit(__doc__)
    columns, rows = math.ceil(die[0] / 10), math.ceil(die[1] / 10)
    total = columns * rows
    pitch = (die[0] / columns, die[1] / rows)
    union = set()
    for folder in argv:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: FAIL no window file in {folder}")
        seen = {window_of(path, pitch) for path in files}
        union |= seen
        print(f"{folder}: {len(files)} window files, {len(seen)} distinct windows")
    print(f"union: {len(union)} of {total} windows")


if __name__ == "__main__":
    main(sys.argv[1:])
