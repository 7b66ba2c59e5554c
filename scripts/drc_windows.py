#!/usr/bin/env python3
"""Feijoa-CLE DRC window coverage"""

import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path):
    """The window that a cut GDS holds, from the layers whose shapes all lie close to it"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox()
    local, spread = [], []
    for layer in layout.layer_indexes():
        bounds = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if bounds.empty() or bounds == outline:
            continue
        centre = bounds.center()
        near = bounds.width() <= WINDOW_UM + 3 and bounds.height() <= WINDOW_UM + 3
        (local if near else spread).append((centre.x, centre.y))
    centres = local or spread
    if not centres:
        return None, outline
    x = statistics.median(centre[0] for centre in centres)
    y = statistics.median(centre[1] for centre in centres)
    return (int(x // WINDOW_UM), int(y // WINDOW_UM)), outline


def main(folders):
    drawn = {}
    outline = None
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc-windows: FAILED, no window GDS in {folder}")
            return 1
        found = set()
        for path in files:
            window, outline = window_of(path)
            if window is None:
                print(f"drc-windows: FAILED, no shape to place {path}")
                return 1
            found.add(window)
        if len(found) != len(files):
            print(f"drc-windows: FAILED, {len(files)} windows in {folder} but {len(found)} places")
            return 1
        new = found - set(drawn)
        for window in found:
            drawn.setdefault(window, folder)
        print(f"{folder}: {len(files)} windows, {len(new)} not drawn before, {len(drawn)} in all")
    columns = math.ceil(outline.width() / WINDOW_UM)
    rows = math.ceil(outline.height() / WINDOW_UM)
    print(f"drc-windows: {len(drawn)} of {columns * rows} windows of {WINDOW_UM:.0f} um drawn")
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in drawn else "." for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
