#!/usr/bin/env python3
"""Distinct DRC windows over several sign-off draws"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one for each draw")
parser.add_argument("--die", type=int, required=True, help="how many windows the die has")
parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="die size in um, to draw a map of the windows checked (#) and not (.)")
args = parser.parse_args()

# Name each window by the extent of its first vias, which the cut keeps only near the window. Wires and
# straps that touch a window are kept whole and can span the die.
VIA = (21, 0)
seen = {}
for folder in args.folders:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    reports = sorted(glob.glob(os.path.join(folder, "window*.lyrdb")))
    if not files or len(files) != len(reports):
        sys.exit(f"drc_windows: {folder} has {len(files)} windows and {len(reports)} reports")
    extents = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(*VIA)
        vias = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
        if vias.is_empty():
            counts = tuple(db.Region(layout.top_cell().begin_shapes_rec(i)).count() for i in layout.layer_indexes())
            extents.add(("no vias",) + counts)
            continue
        box = vias.bbox().to_dtype(layout.dbu)
        extents.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    new = len(extents - set(seen))
    for extent in extents:
        seen.setdefault(extent, folder)
    print(f"drc_windows: {folder}: {len(files)} windows, {new} not in an earlier draw")
# Draw the die's 10 um windows, north at the top, each marked where a draw's vias centre in it
if args.size:
    width, height = args.size
    columns, lines = math.ceil(width / 10), math.ceil(height / 10)
    if columns * lines != args.die:
        sys.exit(f"drc_windows: {width:g} x {height:g} um has {columns * lines} windows, not {args.die}")
    marked = set()
    for extent in seen:
        if extent[0] != "no vias":
            x, y = (extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2
            marked.add((min(int(x / (width / columns)), columns - 1), min(int(y / (height / lines)), lines - 1)))
    for line in reversed(range(lines)):
        print("drc_windows: " + "".join("#" if (column, line) in marked else "." for column in range(columns)))
if len(seen) > args.die:
    sys.exit(f"drc_windows: {len(seen)} distinct windows, more than the die's {args.die}")
print(f"drc_windows: {len(seen)} distinct windows of the die's {args.die} in {len(args.folders)} draws")
