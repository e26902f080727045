#!/usr/bin/env python3
"""Floorplan and scan check of the placed design, and of its routing once routed."""

import argparse
import collections
import os
import re
import subprocess
import sys

KIT_LEF = "platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
SRAM = "fakeram_256x64"
M4_TRACK_PITCH = 0.048
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}, "pin_x": []}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                cells[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": {}, "blockages": [], "rows": [], "special": []}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            record = pending.strip()
            pending = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][unescape(name)] = {
                        "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
            elif section == "PINS":
                name = record.split()[1]
                layer = re.search(r"\+ LAYER (\S+)", record)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                design["pins"][name] = {
                    "net": re.search(r"\+ NET (\S+)", record).group(1),
                    "direction": (re.search(r"\+ DIRECTION (\S+)", record) or [None, None])[1],
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(1)) if place else None,
                    "y": int(place.group(2)) if place else None,
                    "special": "+ SPECIAL" in record}
            elif section == "NETS":
                name = record.split()[1]
                connections, _, options = record.partition(" + ")
                design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
                if "ROUTED" in options:
                    design["wires"][name] = read_routing(options.split("ROUTED", 1)[1])
            elif section == "BLOCKAGES":
                rect = [int(value) for value in re.findall(r"-?\d+", record.split("RECT", 1)[1])][:4]
                kind = "PLACEMENT" if "PLACEMENT" in record else re.search(r"LAYER (\S+)", record).group(1)
                design["blockages"].append((kind, rect))
            elif section == "SPECIALNETS":
                for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)", record):
                    coords = re.findall(r"\( (\S+) (\S+) (?:\S+ )?\)", points)
                    if len(coords) < 2:
                        continue
                    (x1, y1), (x2, y2) = coords[0], coords[1]
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = int(width) // 2
                    design["special"].append((layer, [min(int(x1), int(x2)) - half, min(int(y1), int(y2)) - half,
                                                      max(int(x1), int(x2)) + half, max(int(y1), int(y2)) + half]))
    return design


def read_routing(text):
    """Wires and vias of one net as (layer, box), a via under its lower layer and the one above."""
    shapes = []
    for piece in text.split(" NEW "):
        words = piece.replace(";", " ").split()
        if not words or words[0] not in LAYERS:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(" and words[index + 3] == ")":
                x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                points.append((x, y))
                index += 4
            elif words[index] == "(" and words[index + 4] == ")":
                x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                points.append((x, y))
                index += 5
            elif words[index] == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = points[-1]
                shapes.append((layer, [x + dx1, y + dy1, x + dx2, y + dy2]))
                index += 7
            elif words[index].upper().startswith("VIA") and points:
                x, y = points[-1]
                shapes.append((layer, [x, y, x, y]))
                upper = LAYERS.index(layer) + 1
                if upper < len(LAYERS):
                    shapes.append((LAYERS[upper], [x, y, x, y]))
                index += 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]))
        if len(points) == 1 and not any(shape for shape in shapes if shape[0] == layer):
            shapes.append((layer, [points[0][0], points[0][1], points[0][0], points[0][1]]))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] and a[1] <= b[1] and a[2] >= b[2] and a[3] >= b[3]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
            print(f"check_floorplan: pass  {text}")
        else:
            self.failures.append(text)
            print(f"check_floorplan: FAIL  {text}")


def box_of(component, cells, dbu):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu)]


def check_utilization(check, design, cells, settings):
    dbu = design["dbu"]
    die = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core = (die[2] - die[0]) / dbu - 2 * margin, (die[3] - die[1]) / dbu - 2 * margin
    area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in design["components"].values()
               if not c["master"].startswith("FILLER"))
    utilization = 100.0 * area / (core[0] * core[1])
    low, high = float(settings["UTILIZATION_MIN"]), float(settings["UTILIZATION_MAX"])
    print(f"check_floorplan: core {core[0]:.2f} x {core[1]:.2f} um, cells and macros {area:.1f} um2")
    check.expect(low <= utilization <= high, f"utilization {utilization:.1f}% within {low:g} to {high:g}%")
    aspect = core[0] / core[1]
    check.expect(abs(aspect - float(settings["CORE_ASPECT"])) < 0.03, f"core aspect {aspect:.3f} (width over height)")


def check_keepout(check, design, cells, settings):
    dbu = design["dbu"]
    die = design["die"]
    size = round(float(settings["KEEPOUT_SIZE"]) * dbu)
    keepout = [die[2] - size, die[1], die[2], die[1] + size]
    inside = [name for name, c in design["components"].items() if overlaps(box_of(c, cells, dbu), keepout)]
    check.expect(not inside, f"no cell in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    placement = any(kind == "PLACEMENT" and covers(rect, keepout) for kind, rect in design["blockages"])
    check.expect(placement, "placement blockage over the keep-out")
    for layer in LAYERS[:5]:
        blocked = any(kind == layer and covers(rect, keepout) for kind, rect in design["blockages"])
        check.expect(blocked, f"routing blockage on {layer} over the keep-out")
    grid = [layer for layer, rect in design["special"] if LAYERS.index(layer) < 7 and overlaps(rect, keepout)]
    check.expect(not grid, f"no power grid below M8 in the keep-out ({len(grid)} shapes)")


def pin_edge(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(check, design, cells, settings):
    dbu = design["dbu"]
    die = design["die"]
    plan = [("west", r"band_.*|frame_strobe"), ("east", r"dac_.*"), ("north", r"reg_.*"),
            ("south", r"clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*")]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    check.expect(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    for edge, pattern in plan:
        members = [name for name in pins if re.fullmatch(pattern, name) and pins[name]["x"] is not None]
        wrong = [name for name in members if pin_edge(pins[name], die) != edge]
        check.expect(members and not wrong, f"{len(members)} pins of {pattern} on the {edge} edge"
                     + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    unplanned = [name for name in pins if not any(re.fullmatch(pattern, name) for _, pattern in plan)]
    check.expect(not unplanned, f"every pin has a planned edge ({' '.join(unplanned[:3])})")

    def span(pattern, axis):
        values = [pins[name][axis] for name in pins if re.fullmatch(pattern, name) and pins[name][axis] is not None]
        return (min(values), max(values)) if values else (None, None)

    # West edge order
    band_a, band_b, strobe = span(r"band_a_.*", "y"), span(r"band_b_.*", "y"), span(r"frame_strobe", "y")
    middle = (die[1] + die[3]) / 2
    check.expect(band_a[0] is not None and band_a[0] >= middle, "band A pins in the upper half of the west edge")
    check.expect(band_b[1] is not None and band_b[1] <= middle, "band B pins in the lower half of the west edge")
    check.expect(band_b[1] is not None and band_a[0] is not None and band_b[1] <= strobe[0] <= band_a[0],
                 "frame_strobe between the band pins")

    # East edge order, sample k in bits 32k+31 to 32k
    samples = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"dac_data\[(\d+)\]", name)
        if match and pin["y"] is not None:
            samples.setdefault(int(match.group(1)) // 32, []).append(pin["y"])
    keepout_top = die[1] + round(float(settings["KEEPOUT_SIZE"]) * dbu)
    if len(samples) == 4:
        check.expect(min(samples[0]) >= keepout_top, "DAC sample 0 pins above the keep-out")
        check.expect(max(samples[0]) < min(samples[1] + samples[3]) and max(samples[2]) < min(samples[1] + samples[3]),
                     "DAC samples 1 and 3 above samples 0 and 2")
        check.expect(max(samples[0]) <= min(samples[2]),
                     "DAC sample 0 nearest the keep-out")
    else:
        check.expect(False, "DAC bus pins found for four samples")

    # North edge east of the SRAMs
    north_rams = [c for c in design["components"].values()
                  if c["master"] == SRAM and c["y"] > (die[1] + die[3]) / 2]
    ram_east = max((c["x"] for c in north_rams), default=die[0]) + round(cells[SRAM]["size"][0] * dbu)
    register = span(r"reg_.*", "x")
    check.expect(register[0] is not None and register[0] >= ram_east, "register port pins east of the north SRAMs")

    # South edge: clock near the middle, all west of the keep-out
    clock_x = pins["clk"]["x"] if "clk" in pins and pins["clk"]["x"] is not None else None
    width = die[2] - die[0]
    check.expect(clock_x is not None and abs(clock_x - (die[0] + die[2]) / 2) <= 0.1 * width, "clk near the middle of the south edge")
    keepout_left = die[2] - round(float(settings["KEEPOUT_SIZE"]) * dbu)
    south = span(r"clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*", "x")
    check.expect(south[1] is not None and south[1] < keepout_left, "south pins west of the keep-out")


def check_macros(check, design, cells, settings):
    dbu = design["dbu"]
    die = design["die"]
    margin = round(float(settings["CORE_MARGIN"]) * dbu)
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    rams = sorted((name, c) for name, c in design["components"].items() if c["master"] == SRAM)
    check.expect(len(rams) == 4, f"four {SRAM} instances ({len(rams)} found)")
    if len(rams) != 4:
        return
    width, height = cells[SRAM]["size"]
    pins_on_left = sum(cells[SRAM]["pin_x"]) / len(cells[SRAM]["pin_x"]) < width / 2
    gap = round(float(settings["MACRO_WEST_GAP"]) * dbu)
    names = [name for name, _ in rams]
    for index, (name, ram) in enumerate(rams):
        north = index < 2
        west = index % 2 == 0
        orient = {"N": "R0", "FN": "MY"}.get(ram["orient"], ram["orient"])
        check.expect(orient == ("R0" if west else "MY"), f"{name} orientation {orient}")
        facing_west = pins_on_left == (orient == "R0")
        check.expect(facing_west == west, f"{name} pin edge faces {'west' if facing_west else 'east'}, towards its tap banks")
        box = box_of(ram, cells, dbu)
        edge_gap = core[3] - box[3] if north else box[1] - core[1]
        check.expect(0 <= edge_gap < round(M4_TRACK_PITCH * dbu),
                     f"{name} flush with the {'north' if north else 'south'} edge of the core, on an M4 track ({edge_gap / dbu:.3f} um)")
        check.expect(ram["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed")
        check.expect(covers(core, box), f"{name} inside the core")
    left_north, right_north, left_south, right_south = (box_of(ram, cells, dbu) for _, ram in rams)
    check.expect(left_north[2] == right_north[0] and left_south[2] == right_south[0], "each SRAM pair back to back")
    check.expect(abs(left_north[0] - core[0] - gap) < dbu and abs(left_south[0] - core[0] - gap) < dbu,
                 f"SRAM pairs {gap / dbu:g} um from the west edge of the core")
    boxes = [box_of(ram, cells, dbu) for _, ram in rams]
    clashes = sum(overlaps(boxes[i], boxes[j]) for i in range(4) for j in range(i + 1, 4))
    check.expect(clashes == 0, f"SRAMs overlap nothing ({', '.join(names)})")


def check_chains(check, design, cells, settings):
    components = design["components"]
    pins_of_inst = collections.defaultdict(dict)
    loads_of_net = collections.defaultdict(list)
    driver_of_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of_net[net] = ("PIN", pin)
                else:
                    loads_of_net[net].append(("PIN", pin))
                continue
            pins_of_inst[inst][pin] = net
            master = components.get(inst, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of_net[net] = (inst, pin)
            else:
                loads_of_net[net].append((inst, pin))

    def is_scan(inst):
        return components.get(inst, {}).get("master", "").startswith("SDFH")

    def passes(inst):
        return re.match(r"(BUF|INV|HB)", components.get(inst, {}).get("master", "")) is not None

    def clock_root(inst):
        net = pins_of_inst[inst].get("CLK")
        for _ in range(64):
            if net is None or net not in driver_of_net:
                return None
            source, pin = driver_of_net[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = pins_of_inst[source].get("CLK")
            elif passes(source):
                net = pins_of_inst[source].get("A")
            else:
                return None
        return None

    def data_source(inst):
        net = pins_of_inst[inst].get("D")
        for _ in range(64):
            if net is None or net not in driver_of_net:
                return None
            source, pin = driver_of_net[net]
            if source == "PIN" or not passes(source):
                return source
            net = pins_of_inst[source].get("A")
        return None

    def next_in_chain(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of_net.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI" and is_scan(inst):
                    found.append((inst, pin))
                elif inst != "PIN" and passes(inst) and pin == "A":
                    output = pins_of_inst[inst].get("Y")
                    if output:
                        queue.append(output)
        return found

    scan_flops = [inst for inst in components if is_scan(inst)]
    domain = {inst: clock_root(inst) for inst in scan_flops}
    first_stages = {inst for inst in scan_flops
                    if (source := data_source(inst)) in domain and domain[source] != domain[inst]}
    core_chains = int(settings["SCAN_CORE_CHAINS"])
    stitched = set()
    lengths = []
    for chain in range(core_chains + 1):
        clock = "clk" if chain < core_chains else "reg_clk"
        start = design["pins"].get(f"scan_in[{chain}]")
        if start is None:
            check.expect(False, f"chain {chain} has a scan_in port")
            continue
        net = start["net"]
        members = []
        problem = None
        while True:
            following = next_in_chain(net)
            if len(following) != 1:
                problem = f"{len(following)} scan inputs after {members[-1] if members else 'scan_in'}"
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problem = f"ends at {pin}"
                break
            if inst in stitched or len(members) > len(scan_flops):
                problem = f"{inst} is on a chain twice"
                break
            members.append(inst)
            stitched.add(inst)
            net = pins_of_inst[inst].get("QN")
        if problem is None and not members:
            problem = "holds no flop"
        if problem is None:
            clocks = collections.Counter(domain[inst] for inst in members)
            if set(clocks) != {clock}:
                problem = f"mixes clocks {dict(clocks)}"
            elif members[-1] in first_stages:
                problem = f"ends on the synchronizer stage {members[-1]}"
        lengths.append(len(members))
        check.expect(problem is None, f"chain {chain} on {clock}, {len(members)} flops" + (f": {problem}" if problem else ""))
    # Scan enable reaches every scan flop through a buffer tree
    enable = design["pins"].get("scan_en", {}).get("net")
    queue = [enable] if enable else []
    reached = set()
    widest = 0
    while queue:
        net = queue.pop()
        loads = loads_of_net.get(net, [])
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == "SE":
                reached.add(inst)
            elif inst != "PIN" and passes(inst) and pin == "A" and pins_of_inst[inst].get("Y"):
                queue.append(pins_of_inst[inst]["Y"])
    limit = int(settings["SCAN_ENABLE_FANOUT"])
    check.expect(set(scan_flops) <= reached and widest <= limit,
                 f"scan_en reaches {len(reached & set(scan_flops))} of {len(scan_flops)} scan flops, fanout at most {widest} (limit {limit})")

    missing = [inst for inst in scan_flops if inst not in stitched]
    check.expect(not missing, f"every scan flop on a chain ({len(missing)} left off{': ' + missing[0] if missing else ''})")
    if lengths[:core_chains]:
        check.expect(max(lengths[:core_chains]) - min(lengths[:core_chains]) <= 2,
                     f"core chains balanced ({min(lengths[:core_chains])} to {max(lengths[:core_chains])} flops)")


def check_layers(check, design, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check.expect(low in LAYERS[:7] and high == "M7" and LAYERS.index(low) <= LAYERS.index(high),
                 f"signal routing on {low} to {high}, top layer M7")
    supply = [pin for pin in design["pins"].values() if pin["special"]]
    check.expect(supply and all(pin["layer"] == "M9" for pin in supply), "supply pins on M9")
    layers = {layer for layer, _ in design["special"]}
    check.expect({"M1", "M2", "M5", "M8", "M9"} <= layers, f"grid on M1, M2, M5, M8 and M9 ({' '.join(sorted(layers))})")
    signal_pins = [pin for pin in design["pins"].values() if not pin["special"] and pin["layer"]]
    high_pins = [pin for pin in signal_pins if LAYERS.index(pin["layer"]) > LAYERS.index(high)]
    check.expect(not high_pins, f"no signal pin above {high}")


def check_routing(check, design, settings):
    dbu = design["dbu"]
    die = design["die"]
    size = round(float(settings["KEEPOUT_SIZE"]) * dbu)
    keepout = [die[2] - size, die[1], die[2], die[1] + size]
    high = settings["MAX_ROUTING_LAYER"]
    used = collections.Counter()
    in_keepout = []
    above = []
    for net, shapes in design["wires"].items():
        for layer, box in shapes:
            used[layer] += 1
            if LAYERS.index(layer) < 5 and overlaps(box, keepout):
                in_keepout.append(f"{net} on {layer}")
            if LAYERS.index(layer) > LAYERS.index(high):
                above.append(f"{net} on {layer}")
    print(f"check_floorplan: {len(design['wires'])} routed nets, shapes by layer "
          + ", ".join(f"{layer} {used[layer]}" for layer in LAYERS if used[layer]))
    check.expect(design["wires"], "the design is routed")
    check.expect(not in_keepout, f"no signal routing on M1 to M5 in the keep-out ({len(in_keepout)} found"
                 + (f": {in_keepout[0]}" if in_keepout else "") + ")")
    check.expect(not above, f"signal routing on {high} and below ({len(above)} shapes above"
                 + (f": {above[0]}" if above else "") + ")")
    power = sorted({layer for layer, _ in design["special"] if LAYERS.index(layer) > LAYERS.index(high)})
    check.expect(power == ["M8", "M9"], f"power alone on M8 and M9 ({' '.join(power)})")


def run_checks(def_path, config_path, routed=False):
    settings = read_config(config_path)
    kit = os.path.join(os.environ["FLOW_HOME"], KIT_LEF)
    cells = read_lef([os.path.join(kit, name) for name in CELL_LEFS])
    print(f"check_floorplan: reading {def_path}")
    design = read_def(def_path)
    check = Check()
    check_utilization(check, design, cells, settings)
    check_keepout(check, design, cells, settings)
    check_pins(check, design, cells, settings)
    check_macros(check, design, cells, settings)
    check_chains(check, design, cells, settings)
    check_layers(check, design, settings)
    if routed:
        check_routing(check, design, settings)
    print(f"check_floorplan: {check.passes} passed, {len(check.failures)} failed")
    return not check.failures


def plant_faults(def_path, config_path, folder, routed=False):
    """Write copies with one fault each; every copy must fail."""
    os.makedirs(folder, exist_ok=True)
    text = open(def_path).read()
    config = open(config_path).read()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def first_cell(master_pattern):
        return re.search(r"^    - (\S+) (" + master_pattern + r") \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)

    def move_cell():
        match = first_cell(r"[A-Z]\w*_ASAP7_75t_\w+")
        line = match.group(0)
        return text.replace(line, line.replace(f"( {match.group(3)} {match.group(4)} )", f"( {die[2] - 5000} {die[1] + 5000} )"), 1)

    def drop_blockage():
        return re.sub(r"^    - LAYER M3 RECT .*\n", "", text, count=1, flags=re.M)

    def turn_macro():
        return re.sub(r"(fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 N", text, count=1)

    def move_pin():
        return re.sub(r"(- band_a_i\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                      lambda m: f"{m.group(1)}{die[2]} {m.group(3)}{m.group(4)}", text, count=1, flags=re.S)

    def break_chain():
        return re.sub(r"^(    - \S+ .*?) \( (\S+) SI \)", r"\1", text, count=1, flags=re.M)

    def widen_die():
        wider = die[2] + (die[2] - die[0]) // 3
        return text.replace(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} )",
                            f"DIEAREA ( {die[0]} {die[1]} ) ( {wider} {die[3]} )", 1)

    def wire_in_keepout():
        x, y = die[2] - 5000, die[1] + 5000
        head, nets = text.split("\nNETS ", 1)
        nets = re.sub(r"\+ ROUTED (M\d) ", lambda match: f"+ ROUTED M3 ( {x} {y} ) ( {x + 2000} * )\n      NEW {match.group(1)} ",
                      nets, count=1)
        return head + "\nNETS " + nets

    def wire_on_m8():
        head, nets = text.split("\nNETS ", 1)
        return head + "\nNETS " + re.sub(r"\+ ROUTED M2 ", "+ ROUTED M8 ", nets, count=1)

    faults = {"cell_in_keepout": (move_cell, None), "keepout_without_m3_blockage": (drop_blockage, None),
              "macro_turned": (turn_macro, None), "pin_on_wrong_edge": (move_pin, None),
              "chain_broken": (break_chain, None), "utilization_low": (widen_die, None),
              "routing_above_m7": (None, lambda: re.sub(r"MAX_ROUTING_LAYER \?= M7", "MAX_ROUTING_LAYER ?= M8", config))}
    if routed:
        faults.update({"wire_in_keepout": (wire_in_keepout, None), "wire_on_m8": (wire_on_m8, None)})
    escaped = []
    for name, (edit_def, edit_config) in faults.items():
        planted_def = os.path.join(folder, f"{name}.def")
        planted_config = os.path.join(folder, f"{name}.mk")
        new_text = edit_def() if edit_def else text
        new_config = edit_config() if edit_config else config
        if new_text == text and new_config == config:
            sys.exit(f"check_floorplan: could not plant {name}")
        open(planted_def, "w").write(new_text)
        open(planted_config, "w").write(new_config)
        print(f"check_floorplan: planted {name}")
        caught = subprocess.run([sys.executable, __file__, "--def", planted_def, "--config", planted_config]
                                + (["--routed"] if routed else []), capture_output=True, text=True)
        failed = [line for line in caught.stdout.splitlines() if "FAIL" in line]
        if caught.returncode == 0:
            escaped.append(name)
            print(f"check_floorplan: fault {name} ESCAPED")
        else:
            print(f"check_floorplan: fault {name} caught: {failed[0].split('FAIL', 1)[1].strip() if failed else caught.stderr.strip()}")
    print(f"check_floorplan: {len(faults) - len(escaped)} passed, {len(escaped)} failed")
    return not escaped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed design")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--faults", help="folder for copies with planted faults, each of which must fail")
    parser.add_argument("--routed", action="store_true", help="also check the routing of a routed design")
    args = parser.parse_args()
    if args.faults:
        ok = plant_faults(args.def_path, args.config, args.faults, args.routed)
    else:
        ok = run_checks(args.def_path, args.config, args.routed)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
