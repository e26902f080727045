# Mallorca-DUC spare cells

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CELL_LEFS, KIT_LEF, read_def, read_lef  # noqa: E402

KINDS = {
    "flop_0": "SDFHx1", "flop_1": "SDFHx1", "inv_small": "INVx1", "inv_large": "INVx3",
    "buf_small": "BUFx2", "buf_large": "BUFx4", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2",
    "or2": "OR2x2", "xor2": "XOR2x1", "xnor2": "XNOR2x1", "ao22": "AO22x1", "aoi22": "AOI22x1",
    "oai22": "OAI22x1", "tie_0": "TIELOx1", "tie_1": "TIELOx1",
}
OUTPUTS = {"Y", "QN", "L", "H"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="placed, routed or ECO'd design")
parser.add_argument("--reach", type=float, default=20.0, help="most distance in um from a register to a cluster")
parser.add_argument("--eco", action="store_true", help="the design is an ECO: spare inputs may be rewired")
parser.add_argument("--renamed", help="ECO's list of spare cells that took a register's name: spare name, new name")
parser.add_argument("--picture", help="PNG of the clusters over the floorplan")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
parser.add_argument("--title", default="", help="database named in the legend")
args = parser.parse_args()

failures = []


def expect(condition, text):
    print(f"spare_cells: {'pass' if condition else 'FAIL'}  {text}", flush=True)
    if not condition:
        failures.append(text)


# Read the views and the design
if "FLOW_HOME" not in os.environ:
    sys.exit("spare_cells: FAIL, FLOW_HOME is not set")
kit = os.path.join(os.environ["FLOW_HOME"], KIT_LEF)
cells = read_lef([os.path.join(kit, name) for name in CELL_LEFS])
print(f"spare_cells: reading {args.def_path}", flush=True)
try:
    design = read_def(args.def_path)
except OSError as error:
    sys.exit(f"spare_cells: FAIL, cannot read {args.def_path} ({error.strerror})")
dbu = design["dbu"]
components = design["components"]

# Take back the spare names of cells that an ECO named after their registers
renamed = {}
if args.renamed:
    try:
        for line in open(args.renamed):
            if line.strip():
                spare, name = line.split()
                renamed[name.replace("\\", "")] = spare
    except (OSError, ValueError) as error:
        sys.exit(f"spare_cells: FAIL, cannot read {args.renamed} ({error})")
    for name, spare in renamed.items():
        if name not in components:
            sys.exit(f"spare_cells: FAIL, {name} (spare {spare}) is not in the design")
        components[spare] = components.pop(name)
    print(f"spare_cells: {len(renamed)} spare cells named after registers", flush=True)


def center(name):
    component = components[name]
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


# Find each pin's net, and each net's driver
pin_net = {}
driver = {}
for net, pins in design["nets"].items():
    pins = [(renamed.get(inst, inst), pin) for inst, pin in pins]
    design["nets"][net] = pins
    for inst, pin in pins:
        pin_net[(inst, pin)] = net
        if inst != "PIN" and pin in OUTPUTS:
            driver[net] = (inst, pin)

# Group the spare cells by cluster
clusters = {}
for name, component in components.items():
    if not name.startswith("spare_"):
        continue
    match = re.fullmatch(r"spare_(\d+)_(\d+)_(\w+)", name)
    if not match:
        expect(False, f"{name} follows the spare cells' naming")
        continue
    column, row, kind = match.groups()
    clusters.setdefault((int(column), int(row)), {})[kind] = name
expect(clusters, f"{len(clusters)} clusters of spare cells")
if not clusters:
    sys.exit(1)

# Check each cluster's cells, their threshold and their ties
wrong_kind = []
used = []
loose = []
for key, members in sorted(clusters.items()):
    if set(members) != set(KINDS):
        wrong_kind.append(f"cluster {key} holds {sorted(members)}")
    for kind, name in members.items():
        master = components[name]["master"]
        if master != f"{KINDS.get(kind)}_ASAP7_75t_R":
            wrong_kind.append(f"{name} is {master}")
        inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "INPUT"]
        if kind.startswith("flop_"):
            inputs = ["D"]
        tied = [pin for pin in inputs if pin_net.get((name, pin)) in driver
                and driver[pin_net[(name, pin)]][0].startswith("spare_")
                and components[driver[pin_net[(name, pin)]][0]]["master"].startswith("TIELO")]
        if len(tied) < len(inputs):
            used.append(name)
        if kind.startswith("tie_") or kind.startswith("flop_"):
            continue
        output = pin_net.get((name, "Y"))
        if output is not None and len(design["nets"][output]) > 1 and name not in used:
            loose.append(f"{name} drives {output} with its inputs tied")
count = sum(len(members) for members in clusters.values())
expect(not wrong_kind, f"every cluster holds the {len(KINDS)} RVT spare kinds"
       + (f" ({wrong_kind[0]})" if wrong_kind else ""))
expect(not loose, "no tied spare drives a load" + (f" ({loose[0]})" if loose else ""))
if args.eco:
    print(f"spare_cells: {len(used)} spare cells rewired: {' '.join(sorted(used))}", flush=True)
else:
    expect(not used, "every spare input is tied low" + (f" ({used[0]} is not)" if used else ""))

# Count the spares against the design
area = sum(cells[components[name]["master"]]["size"][0] * cells[components[name]["master"]]["size"][1]
           for members in clusters.values() for name in members.values())
total = sum(1 for component in components.values() if not component["master"].startswith(("FILLER", "TAPCELL", "DECAP")))
flops = sum(1 for members in clusters.values() for kind in members if kind.startswith("flop_"))
print(f"spare_cells: {count} spare cells in {len(clusters)} clusters, {flops} flops, "
      f"{area:.1f} um2, {100.0 * count / total:.2f}% of {total} cells", flush=True)

# Measure each register's distance to the nearest cluster
centers = {}
for key, members in clusters.items():
    points = [center(name) for name in members.values()]
    centers[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
registers = [name for name, component in components.items()
             if component["master"].startswith("SDFH") and not name.startswith("spare_")]
distances = {}
for name in registers:
    x, y = center(name)
    distances[name] = min(math.hypot(x - cx, y - cy) for cx, cy in centers.values())
farthest = max(distances, key=distances.get)
beyond = sum(1 for value in distances.values() if value > args.reach)
expect(beyond == 0, f"every one of {len(registers)} registers within {args.reach:g} um of a cluster "
       f"(farthest {distances[farthest]:.1f} um, {farthest}; {beyond} beyond)")

# Draw the clusters over the floorplan
if args.picture:
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_cells")
    styles = []

    def style(fill, frame=None, pattern=0, width=1):
        styles.append((fill, frame if frame is not None else fill, pattern, width))
        return top.shapes(layout.layer(len(styles), 0))

    def square(x, y, size):
        return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    def ring(x, y, radius, width):
        outer = [db.DPoint(x + radius * math.cos(i * math.pi / 36), y + radius * math.sin(i * math.pi / 36))
                 for i in range(72)]
        return db.DPath(outer + outer[:1], width)

    die = db.DBox(*(value / dbu for value in design["die"]))
    margin = 3.0
    text_height = 2.4
    row_height = 4.2
    legend_top = die.bottom - margin - 1.0
    frame = db.DBox(die.left - margin, legend_top - 2 * row_height - margin, die.right + margin, die.top + margin)
    outline_layer = style(0xffffff, 0xb0b0b0, 1)
    outline_layer.insert(die)
    keepout_layer = style(0x909090, 0x707070, 5)
    for kind, rect in design["blockages"]:
        if kind == "PLACEMENT":
            keepout_layer.insert(db.DBox(*(value / dbu for value in rect)))
    macro_layer = style(0xfbe8f2, 0x8a1060, 0, 2)
    for name, component in components.items():
        if component["master"].startswith("fakeram"):
            width, height = cells[component["master"]]["size"]
            x, y = component["x"] / dbu, component["y"] / dbu
            macro_layer.insert(db.DBox(x, y, x + width, y + height))
    register_layer = style(0xb8c4d0)
    for name in registers:
        register_layer.insert(square(*center(name), 0.5))
    reach_layer = style(0xb0d0f0)
    cluster_layer = style(0x2a7fd0, 0x000000)
    used_layer = style(0xe05a00, 0x000000)
    for key, (x, y) in centers.items():
        reach_layer.insert(ring(x, y, args.reach, 0.3))
        cluster_layer.insert(square(x, y, 3.0))
    for name in used:
        used_layer.insert(square(*center(name), 2.0))

    text_layer = style(0x000000)
    generator = db.TextGenerator.default_generator()

    def label(text, x, y):
        region = generator.text(text.upper(), layout.dbu, text_height / generator.dheight())
        text_layer.insert(region.moved(round(x / layout.dbu), round((y - text_height / 2) / layout.dbu)))

    row_y = [legend_top - (i + 0.5) * row_height for i in range(2)]
    left = die.left + 1.0
    right = die.left + die.width() * 0.5
    cluster_layer.insert(square(left + 2.0, row_y[0], 3.0))
    reach_layer.insert(db.DPath([db.DPoint(left + 5.0, row_y[0]), db.DPoint(left + 9.0, row_y[0])], 0.3))
    label(f"{len(clusters)} clusters of {len(KINDS)} cells, {args.reach:g} um reach", left + 12.0, row_y[0])
    register_layer.insert(square(left + 2.0, row_y[1], 1.0))
    label(f"{len(registers)} registers" + (f", {args.title}" if args.title else ""), left + 12.0, row_y[1])
    if args.eco:
        used_layer.insert(square(right + 2.0, row_y[0], 2.0))
        label(f"{len(used)} spare cells used", right + 12.0, row_y[0])
    macro_layer.insert(db.DBox(right + 0.5, row_y[1] - 1.5, right + 7.0, row_y[1] + 1.5))
    label("SRAM macro, keep-out hatched", right + 12.0, row_y[1])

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
    view.save_image_with_options(args.picture, args.width, height, 0, 3, 0, frame, False)
    print(f"spare_cells: wrote {args.picture}, {args.width} x {height} pixels", flush=True)

print(f"spare_cells: {'PASS' if not failures else 'FAIL'}, {len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
