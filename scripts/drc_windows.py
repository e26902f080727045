#!/usr/bin/env python3
"""Distinct DRC windows over several sign-off draws"""

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one for each draw")
parser.add_argument("--die", type=int, required=True, help="how many windows the die has")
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
if len(seen) > args.die:
    sys.exit(f"drc_windows: {len(seen)} distinct windows, more than the die's {args.die}")
print(f"drc_windows: {len(seen)} distinct windows of the die's {args.die} in {len(args.folders)} draws")
