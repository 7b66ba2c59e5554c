#!/usr/bin/env python3
"""Feijoa-CLE DRC window coverage

Usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER...

Each DRC_FOLDER is the drc folder of a sign-off run (signoff run ... --only drc --seed N)
on the same GDS, holding the windows that the run cut as window*.gds."""

import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 2.0


def grid_of(outline):
    """The windows tile the die evenly, as many as 10 um windows would need in each direction"""
    columns = math.ceil(outline.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(outline.height() / WINDOW_UM - 1e-9)
    return columns, rows, outline.width() / columns, outline.height() / rows


def nearest_tile(low, high, size, count):
    """The tile along one axis that the span [low, high] reaches out of least, and by how much"""
    reach = []
    for index in range(count):
        reach.append((max(0.0, high - (index + 1) * size, index * size - low), index))
    reach.append((math.inf, None))
    reach.sort()
    return reach[0], reach[1]


def window_of(path):
    """The tile that a cut GDS holds, how far its shapes reach out of that tile (um), and a
    signature of its content.

    Every shape of a cut touches its window, though some run far past it (rails, straps,
    wires kept whole). The window then holds the span from the lowest right edge of any shape
    to the highest left edge, and likewise in y. The tile that this span reaches out of least
    is taken as the window if the next tile along that axis is reached out of by at least
    MARGIN_UM more; otherwise the tile is None. On the cuts of this die the span reaches
    0.6 um out of its tile in y and up to about 8 um in x, and about 10 um out of the next
    tile; a cut over an SRAM holds few shapes and may not be placed. The signature (the
    shapes per layer and their extent) tells two cuts of the same window of one GDS apart
    from cuts of different windows, placed or not."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox()
    columns, rows, width, height = grid_of(outline)
    lefts, rights, bottoms, tops = [], [], [], []
    counts = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        count = 0
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            shapes.next()
            if box == outline:
                continue
            count += 1
            lefts.append(box.left)
            rights.append(box.right)
            bottoms.append(box.bottom)
            tops.append(box.top)
        info = layout.get_info(layer)
        counts.append((info.layer, info.datatype, count))
    if not lefts:
        return None, outline, math.inf, None
    signature = (tuple(sorted(counts)), round(min(lefts), 3), round(max(rights), 3),
                 round(min(bottoms), 3), round(max(tops), 3))
    spans = ((min(rights), max(lefts), width, columns), (min(tops), max(bottoms), height, rows))
    tile, reach = [], 0.0
    for first, second, size, count in spans:
        (best, index), (runner_up, _) = nearest_tile(min(first, second), max(first, second), size, count)
        if runner_up - best < MARGIN_UM:
            return None, outline, best, signature
        tile.append(index)
        reach = max(reach, best)
    return tuple(tile), outline, reach, signature


def main(folders):
    """Counts the distinct windows that the draws in FOLDERS (the drc folders of sign-off runs
    of one GDS) have cut, and draws the tiles that they cover, north up."""
    drawn = {}
    placed = {}
    outline = None
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc-windows: FAILED, no window GDS in {folder}")
            return 1
        found = {}
        for path in files:
            tile, outline, reach, signature = window_of(path)
            if signature is None:
                print(f"drc-windows: FAILED, no shape in {path}")
                return 1
            if signature in found:
                print(f"drc-windows: FAILED, {path} holds the same window as {found[signature]}")
                return 1
            found[signature] = path
            if tile is not None:
                if placed.get(tile, signature) != signature:
                    print(f"drc-windows: FAILED, {path} and another cut of other content both place at tile {tile}")
                    return 1
                placed[tile] = signature
        new = [signature for signature in found if signature not in drawn]
        for signature, path in found.items():
            drawn.setdefault(signature, path)
        print(f"{folder}: {len(files)} windows, {len(new)} not drawn before, {len(drawn)} in all")
    columns, rows, width, height = grid_of(outline)
    unplaced = len(drawn) - len(placed)
    print(f"drc-windows: {len(drawn)} of {columns * rows} windows of {width:.3f} x {height:.3f} um drawn; "
          f"{len(placed)} placed below, {unplaced} not placed (few shapes, over an SRAM)")
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in placed else "." for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
