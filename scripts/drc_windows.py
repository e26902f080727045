#!/usr/bin/env python3
"""Distinct DRC windows over several sign-off draws"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one for each draw")
parser.add_argument("--die", type=int, required=True, help="how many windows the die has")
parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="die size in um, to draw a map of the windows checked (#) and not (.)")
parser.add_argument("--def", dest="def_file",
                    help="routed DEF: list each window left unchecked with its signal wires and what it lies over")
parser.add_argument("--keepout", type=float, default=20.0, help="side of the south-east keep-out in um")
args = parser.parse_args()
if args.def_file and not args.size:
    sys.exit("drc_windows: --def needs --size")

def read_def(path, width, height, columns, lines):
    """Signal-wire points of the NETS section counted by window, and the macros' boxes, in um."""
    units, points, macros, sizes, in_nets = None, {}, [], {}, False
    route = re.compile(r"(?:ROUTED|NEW)\s+M(\d)\s+\(\s*(-?\d+)\s+(-?\d+)")
    place = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for text in handle:
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS"):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                found = route.search(text)
                if found:
                    x, y = int(found.group(2)) / units, int(found.group(3)) / units
                    key = (min(int(x / (width / columns)), columns - 1), min(int(y / (height / lines)), lines - 1))
                    points[key] = points.get(key, 0) + 1
            elif units is not None and (found := place.match(text)):
                macros.append((found.group(1), found.group(2), int(found.group(3)) / units,
                               int(found.group(4)) / units, found.group(5)))
    if units is None or not points:
        sys.exit(f"drc_windows: {path} has no units or no routed signal wires")
    return points, macros


def macro_size(master):
    """Width and height of a macro from the LEF that the kit ships for it."""
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef", master + ".lef")
    with open(lef) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not found:
        sys.exit(f"drc_windows: no SIZE in {lef}")
    return float(found.group(1)), float(found.group(2))


def list_unchecked(def_file, width, height, columns, lines, marked):
    """Each unchecked window: its box, its signal-wire points, and the SRAM, keep-out or edge under it."""
    points, macros = read_def(def_file, width, height, columns, lines)
    step_x, step_y = width / columns, height / lines
    boxes = []
    for name, master, x, y, orient in macros:
        w, h = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((name.replace("\\", ""), x, y, x + w, y + h))
    checked = [points.get(key, 0) for key in marked]
    unchecked = []
    for line in range(lines):
        for column in range(columns):
            if (column, line) in marked:
                continue
            x0, y0, x1, y1 = column * step_x, line * step_y, (column + 1) * step_x, (line + 1) * step_y
            over = [name.split(".")[1] for name, a, b, c, d in boxes
                    if max(0.0, min(x1, c) - max(x0, a)) * max(0.0, min(y1, d) - max(y0, b)) > 0.25 * step_x * step_y]
            if x0 >= width - args.keepout - 1e-6 and y1 <= args.keepout + 1e-6:
                over.append("keep-out")
            if column in (0, columns - 1) or line in (0, lines - 1):
                over.append("die edge")
            unchecked.append(points.get((column, line), 0))
            print(f"drc_windows: unchecked {column},{line} x {x0:.1f}-{x1:.1f} y {y0:.1f}-{y1:.1f} um, "
                  f"{points.get((column, line), 0)} wire points, {', '.join(over) or 'logic'}")
    median = lambda values: sorted(values)[len(values) // 2] if values else 0
    print(f"drc_windows: median wire points, {len(checked)} checked windows {median(checked)}, "
          f"{len(unchecked)} unchecked {median(unchecked)}")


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
            # Over an SRAM or the keep-out a window may hold no via: name it by the extent of its shapes
            # under 5 um, which takes in the one tap that the cut adds, and place it less surely.
            small = db.Box()
            for i in layout.layer_indexes():
                for found in layout.top_cell().begin_shapes_rec(i).each():
                    shape = found.shape().bbox().transformed(found.trans())
                    if max(shape.width(), shape.height()) * layout.dbu < 5:
                        small += shape
            if small.empty():
                sys.exit(f"drc_windows: {path} has neither vias nor small shapes")
            box = small.to_dtype(layout.dbu)
            extents.add(("no vias", round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
            continue
        box = vias.bbox().to_dtype(layout.dbu)
        extents.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    new = len(extents - set(seen))
    for extent in extents:
        seen.setdefault(extent, folder)
    print(f"drc_windows: {folder}: {len(files)} windows, {new} not in an earlier draw")
# Draw the die's 10 um windows, north at the top, each marked where a draw's vias (or small shapes) centre in it
if args.size:
    width, height = args.size
    columns, lines = math.ceil(width / 10), math.ceil(height / 10)
    if columns * lines != args.die:
        sys.exit(f"drc_windows: {width:g} x {height:g} um has {columns * lines} windows, not {args.die}")
    marked, shapes_only = set(), set()
    for extent in seen:
        box = extent[1:] if extent[0] == "no vias" else extent
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        square = (min(int(x / (width / columns)), columns - 1), min(int(y / (height / lines)), lines - 1))
        (shapes_only if extent[0] == "no vias" else marked).add(square)
    shapes_only -= marked
    marked |= shapes_only
    if len(marked) != len(seen):
        print(f"drc_windows: {len(seen)} distinct windows fall on {len(marked)} squares of the map")
    for line in reversed(range(lines)):
        print("drc_windows: " + "".join("+" if (column, line) in shapes_only else "#" if (column, line) in marked else "."
                                        for column in range(columns)))
    if shapes_only:
        print(f"drc_windows: + marks {len(shapes_only)} windows with no via, placed by their small shapes and a tap: "
              + ", ".join(f"{column},{line}" for column, line in sorted(shapes_only)))
    if args.def_file:
        list_unchecked(args.def_file, width, height, columns, lines, marked)
if len(seen) > args.die:
    sys.exit(f"drc_windows: {len(seen)} distinct windows, more than the die's {args.die}")
print(f"drc_windows: {len(seen)} distinct windows of the die's {args.die} in {len(args.folders)} draws")
