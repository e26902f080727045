# Mallorca-DUC clock tree picture

import argparse
import csv
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM_COUNT = 4

parser = argparse.ArgumentParser()
parser.add_argument("table", help="clock tree table written by clock_tree_image.tcl")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
parser.add_argument("--title", default="", help="database named in the legend")
args = parser.parse_args()


def fail(message):
    sys.exit(f"clock_tree_image: FAIL, {message}")


# Read the table
try:
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
except OSError as error:
    fail(f"cannot read {args.table} ({error.strerror})")
print(f"clock_tree_image: {len(rows)} rows from {args.table}", flush=True)

boxes = {}
keepouts = []
cells = {}
registers = []
srams = []
for row in rows:
    kind = row["kind"]
    if kind in ("die", "core", "keepout"):
        box = db.DBox(*(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")))
        if kind == "keepout":
            keepouts.append(box)
        else:
            boxes[kind] = box
        continue
    row["x"], row["y"], row["level"] = float(row["x"]), float(row["y"]), int(row["level"])
    if kind in ("port", "buffer", "gate"):
        cells[row["name"]] = row
    elif kind == "sram":
        row["box"] = db.DBox(*(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")))
        srams.append(row)
    else:
        registers.append(row)

# Check that the tree is whole
if "die" not in boxes or "core" not in boxes:
    fail(f"{args.table} has no die or core outline")
ports = [cell for cell in cells.values() if cell["kind"] == "port"]
if len(ports) != 1:
    fail(f"{args.table} has {len(ports)} clock ports, not one")
if not registers:
    fail(f"{args.table} has no register sinks")
if len(srams) != SRAM_COUNT:
    fail(f"{args.table} has {len(srams)} SRAM sinks, not {SRAM_COUNT}")
for row in list(cells.values()) + registers + srams:
    if row["kind"] != "port" and row["driver"] not in cells:
        fail(f"{row['name']} is driven by {row['driver']}, which is not in the tree")

port = ports[0]
trunk = [cell for cell in cells.values() if cell["role"] == "trunk"]
gates = sum(cell["kind"] == "gate" for cell in trunk)
levels = max(cell["level"] for cell in cells.values())
srams.sort(key=lambda sram: sram["name"])
sram_drivers = {sram["driver"] for sram in srams}
dedicated = [cells[name] for name in sram_drivers if cells[name]["role"] == "sram"]

# Group the registers by leaf driver
clusters = {}
for register in registers:
    clusters.setdefault(register["driver"], []).append(register)
print(f"clock_tree_image: {len(trunk)} trunk cells ({gates} clock gates) in {levels} levels, {len(clusters)} leaf "
      f"drivers, {len(registers)} registers, {len(srams)} SRAMs ({len(dedicated)} on their own buffers)", flush=True)


def blend(first, second, share):
    channels = [round(((first >> shift) & 255) * (1 - share) + ((second >> shift) & 255) * share)
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Give each cluster the colour whose nearest earlier use is furthest away, so that neighbours differ
palette = [0x1f77b4, 0x2ca02c, 0x7b4fb0, 0x17a0a0, 0x8c8c1a, 0x707070, 0x2b3d8f, 0x7ac043, 0x35b5e5, 0xb07cd0,
           0x1b6b3a]
centres = {name: (sum(register["x"] for register in members) / len(members),
                  sum(register["y"] for register in members) / len(members))
           for name, members in clusters.items()}
colour_of = {}
for name in sorted(centres, key=lambda name: centres[name]):
    x, y = centres[name]
    nearest = [math.inf] * len(palette)
    for other, index in colour_of.items():
        nearest[index] = min(nearest[index], math.hypot(centres[other][0] - x, centres[other][1] - y))
    colour_of[name] = max(range(len(palette)), key=lambda index: nearest[index])

# Shade the trunk from dark red at the root to light orange at the leaf drivers, and thin it likewise
stops = [0x5a0010, 0xc01020, 0xf05020, 0xf8a060]
level_colours = {}
level_widths = {}
for level in range(1, levels + 1):
    share = (level - 1) / max(levels - 1, 1)
    place = share * (len(stops) - 1)
    index = min(int(place), len(stops) - 2)
    level_colours[level] = blend(stops[index], stops[index + 1], place - index)
    level_widths[level] = 1.4 * (0.25 / 1.4) ** share

# Lay the picture out in microns with the legend below the die, one layer for each style in drawing order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
styles = []


def style(fill, frame=None, pattern=0, width=1):
    styles.append((fill, frame if frame is not None else fill, pattern, width))
    return top.shapes(layout.layer(len(styles), 0))


def square(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def diamond(x, y, size):
    half = size * 0.65
    return db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y), db.DPoint(x, y - half)])


def circle(x, y, radius):
    return db.DPolygon([db.DPoint(x + radius * math.cos(i * math.pi / 12), y + radius * math.sin(i * math.pi / 12))
                        for i in range(24)])


def triangle(x, y, size):
    return db.DPolygon([db.DPoint(x - size / 2, y), db.DPoint(x + size / 2, y), db.DPoint(x, y + size)])


def line(first, second, width):
    return db.DPath([db.DPoint(*first), db.DPoint(*second)], width, width / 2, width / 2, True)


def convex_hull(points):
    points = sorted(set(points))
    corners = []
    for sequence in (points, points[::-1]):
        side = []
        for point in sequence:
            while len(side) >= 2 and ((side[-1][0] - side[-2][0]) * (point[1] - side[-2][1])
                                      - (side[-1][1] - side[-2][1]) * (point[0] - side[-2][0])) <= 0:
                side.pop()
            side.append(point)
        corners.extend(side[:-1])
    return corners


die = boxes["die"]
margin = 3.0
text_height = 2.4
row_height = 4.2
legend_rows = 4
legend_top = die.bottom - margin - 1.0
frame = db.DBox(die.left - margin, legend_top - legend_rows * row_height - margin, die.right + margin, die.top + margin)

# Draw the floorplan
sram_colour = 0xd0108a
outline_layer = style(0xffffff, 0xb0b0b0, 1)
outline_layer.insert(die)
keepout_layer = style(0x909090, 0x707070, 5)
for box in keepouts:
    keepout_layer.insert(box)
core_layer = style(0xffffff, 0x404040, 1, 2)
core_layer.insert(boxes["core"])
macro_layer = style(blend(sram_colour, 0xffffff, 0.93), blend(sram_colour, 0x000000, 0.35), 0, 2)
for sram in srams:
    macro_layer.insert(sram["box"])

# Draw each leaf cluster as a light hull and star, a dot for each register
hull_layers = [style(blend(colour, 0xffffff, 0.85)) for colour in palette]
star_layers = [style(blend(colour, 0xffffff, 0.5)) for colour in palette]
dot_layers = [style(colour) for colour in palette]
for name, members in clusters.items():
    driver = cells[name]
    index = colour_of[name]
    corners = convex_hull([(register["x"], register["y"]) for register in members] + [(driver["x"], driver["y"])])
    if len(corners) >= 3:
        hull_layers[index].insert(db.DPolygon([db.DPoint(x, y) for x, y in corners]))
    for register in members:
        star_layers[index].insert(line((driver["x"], driver["y"]), (register["x"], register["y"]), 0.12))
        dot_layers[index].insert(square(register["x"], register["y"], 0.8))

# Draw the trunk as flylines from each driver to its loads, the root on top
trunk_layers = {level: style(level_colours[level]) for level in range(levels, 0, -1)}
for cell in cells.values():
    if cell["kind"] != "port":
        driver = cells[cell["driver"]]
        trunk_layers[cell["level"]].insert(
            line((driver["x"], driver["y"]), (cell["x"], cell["y"]), level_widths[cell["level"]]))

# Mark the leaf drivers, then the trunk buffers and clock gates by level
leaf_layers = [style(colour, 0x000000) for colour in palette]
for name, index in colour_of.items():
    leaf_layers[index].insert(square(cells[name]["x"], cells[name]["y"], 2.0))
buffer_layers = {level: style(level_colours[level], 0x000000) for level in range(levels, 0, -1)}
for cell in trunk:
    shape = diamond if cell["kind"] == "gate" else square
    buffer_layers[cell["level"]].insert(shape(cell["x"], cell["y"], 3.2 - 0.3 * (cell["level"] - 1)))

# Draw the SRAM sinks over everything: the link from each driver to its clock pin
link_layer = style(sram_colour)
own_layer = style(sram_colour, 0x000000)
ring_layer = style(0xffffff, sram_colour, 1, 3)
pin_layer = style(sram_colour, 0x000000)
for sram in srams:
    driver = cells[sram["driver"]]
    link_layer.insert(line((driver["x"], driver["y"]), (sram["x"], sram["y"]), 0.7))
    pin_layer.insert(circle(sram["x"], sram["y"], 1.4))
for name in sram_drivers:
    ring_layer.insert(square(cells[name]["x"], cells[name]["y"], 4.0))
for driver in dedicated:
    own_layer.insert(square(driver["x"], driver["y"], 2.2))
port_layer = style(0x000000)
port_layer.insert(triangle(port["x"], port["y"], 3.0))

# Name the SRAMs by their index in the design, the port and the keep-out
text_layer = style(0x000000)
generator = db.TextGenerator.default_generator()


def label(text, x, y, height=text_height):
    region = generator.text(text.upper(), layout.dbu, height / generator.dheight())
    text_layer.insert(region.moved(round(x / layout.dbu), round((y - height / 2) / layout.dbu)))


for number, sram in enumerate(srams):
    found = re.search(r"\[(\d+)\]", sram["name"].replace("\\", ""))
    label(f"SRAM {found.group(1) if found else number}", sram["box"].left + 2.0, sram["box"].center().y)
label("clk", port["x"] + 2.5, port["y"] + 2.0)
for box in keepouts[:1]:
    label("keep-out", box.left + 1.5, box.center().y, text_height * 0.8)

# Draw the legend in two columns
row_y = [legend_top - (i + 0.5) * row_height for i in range(legend_rows)]
left = die.left + 1.0
right = die.left + die.width() * 0.5
text_x = 14.0
for level in range(1, levels + 1):
    x = left + (level - 1) * 2.4
    trunk_layers[level].insert(line((x, row_y[0] - 1.4), (x + 1.6, row_y[0] + 1.4), level_widths[level]))
trunk_buffers = len(trunk) - gates
label(f"trunk levels 1 to {levels} ({trunk_buffers} buffers)", left + text_x, row_y[0])
buffer_layers[min(2, levels)].insert(square(left + 2.0, row_y[1], 2.6))
buffer_layers[min(2, levels)].insert(diamond(left + 7.0, row_y[1], 2.6))
label(f"trunk buffer, clock gate ({gates})", left + text_x, row_y[1])
for i in range(4):
    x = left + 0.5 + i * 2.8
    star_layers[i].insert(line((x, row_y[2] - 1.4), (x + 1.8, row_y[2] + 1.4), 0.12))
    dot_layers[i].insert(square(x + 1.8, row_y[2] + 1.4, 0.8))
    leaf_layers[i].insert(square(x, row_y[2] - 1.4, 1.6))
label(f"{len(clusters)} leaf drivers, {len(registers)} registers", left + text_x, row_y[2])
port_layer.insert(triangle(left + 2.0, row_y[3] - 1.5, 3.0))
label("clock port clk" + (f", tree from {args.title}" if args.title else ""), left + text_x, row_y[3])

if len(dedicated) == len(srams):
    placement = "own buffers"
elif not dedicated:
    placement = "on leaf nets"
else:
    placement = f"{len(dedicated)} own buffers"
link_layer.insert(line((right + 1.5, row_y[0]), (right + 7.0, row_y[0]), 0.7))
pin_layer.insert(circle(right + 1.5, row_y[0], 1.4))
ring_layer.insert(square(right + 7.0, row_y[0], 3.4))
if dedicated:
    own_layer.insert(square(right + 7.0, row_y[0], 1.8))
label(f"SRAM pin and driver ({placement})", right + text_x, row_y[0])
macro_layer.insert(db.DBox(right + 1.0, row_y[1] - 1.5, right + 8.0, row_y[1] + 1.5))
label(f"SRAM macro ({len(srams)})", right + text_x, row_y[1])
keepout_layer.insert(db.DBox(right + 1.0, row_y[2] - 1.5, right + 8.0, row_y[2] + 1.5))
label("keep-out", right + text_x, row_y[2])
core_layer.insert(db.DBox(right + 1.0, row_y[3] - 1.5, right + 8.0, row_y[3] + 1.5))
label("core outline", right + text_x, row_y[3])

# Render with oversampling to smooth the thin lines
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame_colour, pattern, width) in enumerate(styles, 1):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.timer()
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.out, args.width, height, 0, 3, 0, frame, False)
print(f"clock_tree_image: wrote {args.out}, {args.width} x {height} pixels", flush=True)
