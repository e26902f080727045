# Mallorca-DUC trunk spacing check

import argparse
import array
import os
import re
import sys
import time

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
TRANSFORMS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
              "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
              "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "SPECIALNETS", "NETS", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS"}
GRID = 1024
WORST_LISTED = 10
START = time.time()


class CheckError(Exception):
    pass


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


def statement_end(tokens, i):
    while tokens[i] != ";":
        i += 1
    return i


def read_lef(path, layers, vias, macros):
    text = open(path).read()
    tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|\S+', text) if not token.startswith("#")]
    i = 0
    while i < len(tokens):
        keyword = tokens[i]

        # Layers with their default width and spacing
        if keyword == "LAYER":
            name = tokens[i + 1]
            layer = {"type": None, "width": None, "spacing": None, "table": None}
            i += 2
            while not (tokens[i] == "END" and tokens[i + 1] == name):
                end = statement_end(tokens, i)
                words = tokens[i:end]
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif words[0] == "SPACING" and len(words) == 2:
                    layer["spacing"] = float(words[1])
                elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in words:
                    layer["table"] = float(words[words.index("WIDTH") + 2])
                i = end + 1
            layers[name] = layer
            i += 2

        # Fixed vias
        elif keyword == "VIA":
            name = tokens[i + 1]
            rects = []
            layer = None
            i += 2
            if tokens[i].upper() in ("DEFAULT", "GENERATED"):
                i += 1
            while not (tokens[i] == "END" and tokens[i + 1] == name):
                end = statement_end(tokens, i)
                words = tokens[i:end]
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rects.append((layer, [float(word) for word in words[1:] if word != "MASK"][-4:]))
                elif words[0] in ("VIARULE", "POLYGON"):
                    raise CheckError(f"{path}: via {name} uses {words[0]}, which this check does not read")
                i = end + 1
            vias[name] = rects
            i += 2

        # Cell pins and obstructions
        elif keyword == "MACRO":
            name = tokens[i + 1]
            macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}, "obs": []}
            target = None
            pin = None
            layer = None
            i += 2
            while not (tokens[i] == "END" and tokens[i + 1] == name):
                word = tokens[i]
                if word == "PIN":
                    pin = tokens[i + 1]
                    target = macro["pins"].setdefault(pin, [])
                    i += 2
                elif word == "OBS":
                    target = macro["obs"]
                    i += 1
                elif word == "PORT":
                    i += 1
                elif word == "END":
                    if pin is not None and tokens[i + 1] == pin:
                        pin = None
                        i += 1
                    i += 1
                else:
                    end = statement_end(tokens, i)
                    words = tokens[i:end]
                    if word == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif word == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif word == "LAYER":
                        layer = words[1]
                    elif word == "RECT":
                        target.append((layer, [float(value) for value in words[1:] if value != "MASK"][-4:]))
                    elif word in ("POLYGON", "VIA"):
                        raise CheckError(f"{path}: macro {name} has a {word} shape, which this check does not read")
                    i = end + 1
            macros[name] = macro
            i += 2

        # Blocks the check does not need
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            closing = keyword if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else tokens[i + 1]
            i += 1
            while not (tokens[i] == "END" and tokens[i + 1] == closing):
                i += 1
            i += 2
        elif keyword == "END" and tokens[i + 1] == "LIBRARY":
            break
        else:
            i = statement_end(tokens, i) + 1


def orient_box(box, orient):
    if orient == "N":
        return box
    transform = TRANSFORMS[orient]
    x1, y1 = transform(box[0], box[1])
    x2, y2 = transform(box[2], box[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def def_statements(path):
    statement = []
    closing = False
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if "#" in line:
                for k, token in enumerate(tokens):
                    if token.startswith("#"):
                        tokens = tokens[:k]
                        break
            for token in tokens:
                if closing:
                    yield ["END", token]
                    closing = False
                elif token == ";":
                    yield statement
                    statement = []
                elif token == "END" and not statement:
                    closing = True
                else:
                    statement.append(token)
    if statement or closing:
        raise CheckError("the DEF ends inside a statement")


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    x1, x2 = (a[2], b[0]) if a[2] < b[0] else ((b[2], a[0]) if b[2] < a[0] else (max(a[0], b[0]), min(a[2], b[2])))
    y1, y2 = (a[3], b[1]) if a[3] < b[1] else ((b[3], a[1]) if b[3] < a[1] else (max(a[1], b[1]), min(a[3], b[3])))
    return (dx * dx + dy * dy) ** 0.5, (x1, y1, x2, y2)


# Merge the touching markers of one pair of nets into one place.
def places(records):
    groups = {}
    for record in records:
        groups.setdefault((record["layer"], record["net"], record["other"]), []).append(record)
    found = []
    for members in groups.values():
        clusters = []
        for record in members:
            merged = {"box": record["box"], "worst": record}
            for cluster in [cluster for cluster in clusters
                            if merged["box"][0] <= cluster["box"][2] and cluster["box"][0] <= merged["box"][2]
                            and merged["box"][1] <= cluster["box"][3] and cluster["box"][1] <= merged["box"][3]]:
                clusters.remove(cluster)
                merged["box"] = (min(merged["box"][0], cluster["box"][0]), min(merged["box"][1], cluster["box"][1]),
                                 max(merged["box"][2], cluster["box"][2]), max(merged["box"][3], cluster["box"][3]))
                if cluster["worst"]["distance"] < merged["worst"]["distance"]:
                    merged["worst"] = cluster["worst"]
            clusters.append(merged)
        found.extend(cluster["worst"] for cluster in clusters)
    return sorted(found, key=lambda record: record["distance"])


def main():
    parser = argparse.ArgumentParser(description="Spacing of non-default-rule nets to other nets in a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    # Read the LEFs
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    layers = {}
    lef_vias = {}
    macros = {}
    for name in [TECH_LEF] + CELL_LEFS:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        read_lef(path, layers, lef_vias, macros)
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    order = {name: k for k, name in enumerate(layers)}
    for layer in routing:
        if layers[layer]["width"] is None:
            raise CheckError(f"LEF layer {layer} has no width")
    progress(f"LEF: {len(routing)} routing layers, {len(lef_vias)} vias, {len(macros)} macros")

    # Shape store
    if not os.path.isfile(arguments.def_path):
        raise CheckError(f"no DEF at {arguments.def_path}")
    units = None
    vias = {}
    rules = {}
    store = {name: [array.array("i") for _ in range(5)] for name in routing}
    ndr_shapes = []
    owner_names = []
    owner_nets = []
    net_ids = {}

    def units_of(value):
        return int(round(value * units))

    def net_owner(net):
        if net not in net_ids:
            net_ids[net] = len(owner_names)
            owner_names.append(net)
            owner_nets.append(net_ids[net])
        return net_ids[net]

    def add_shape(layer, box, owner, kind=None, rule=None):
        if layer not in store:
            raise CheckError(f"shape on unknown routing layer {layer}")
        columns = store[layer]
        for k in range(4):
            columns[k].append(box[k])
        columns[4].append(owner)
        if kind:
            ndr_shapes.append({"layer": layer, "box": box, "owner": owner, "tapered": kind == "taper", "rule": rule})

    def wire_width(layer, rule):
        width = units_of(layers[layer]["width"])
        if rule and layer in rules[rule]:
            width = rules[rule][layer].get("WIDTH", width)
            return width, rules[rule][layer].get("WIREEXT", width // 2)
        return width, width // 2

    def walk(tokens, i, owner, special, rule=None):
        fresh = True
        virtual = False
        point = None
        while i < len(tokens):
            token = tokens[i]

            # Start a path
            # Special wires end flush with their end points, while signal wires extend by half their width.
            if fresh:
                layer = token
                if layer not in store:
                    raise CheckError(f"net {owner_names[owner]} has a wire on unknown layer {layer}")
                i += 1
                if special:
                    width, extension = int(tokens[i]), 0
                    i += 1
                else:
                    width, extension = wire_width(layer, rule)
                kind = "rule" if rule else None
                point = None
                fresh = False

            # Add a wire segment
            elif token == "(":
                x = point[0] if tokens[i + 1] == "*" else int(tokens[i + 1])
                y = point[1] if tokens[i + 2] == "*" else int(tokens[i + 2])
                if tokens[i + 3] == ")":
                    end_extension = extension
                    i += 4
                else:
                    end_extension = int(tokens[i + 3])
                    i += 5
                if point and not virtual:
                    start_x, start_y, start_extension = point
                    low = width // 2
                    if y == start_y and x != start_x:
                        left, right = ((start_x - start_extension, x + end_extension) if start_x < x
                                       else (x - end_extension, start_x + start_extension))
                        add_shape(layer, (left, y - low, right, y - low + width), owner, kind, rule)
                    elif x == start_x and y != start_y:
                        bottom, top = ((start_y - start_extension, y + end_extension) if start_y < y
                                       else (y - end_extension, start_y + start_extension))
                        add_shape(layer, (x - low, bottom, x - low + width, top), owner, kind, rule)
                    elif x != start_x or y != start_y:
                        raise CheckError(f"net {owner_names[owner]} has a diagonal wire")
                point = (x, y, end_extension)
                virtual = False

            # Add a via and continue on its other layer
            elif token in vias:
                i += 1
                orient = "N"
                if i < len(tokens) and tokens[i] in TRANSFORMS:
                    orient = tokens[i]
                    i += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if i < len(tokens) and tokens[i] == "DO":
                    columns, rows, step_x, step_y = (int(tokens[i + n]) for n in (1, 3, 5, 6))
                    i += 7
                for column in range(columns):
                    for row in range(rows):
                        x = point[0] + column * step_x
                        y = point[1] + row * step_y
                        for via_layer, box in vias[token]["rects"]:
                            box = orient_box(box, orient)
                            add_shape(via_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), owner, kind, rule)
                layer = vias[token]["top"] if layer == vias[token]["bottom"] else vias[token]["bottom"]
                if not special:
                    width, extension = wire_width(layer, rule if kind == "rule" else None)
                point = (point[0], point[1], extension)

            # Path options
            # A tapered path near a pin keeps the default width and spacing, so it is counted but not judged.
            elif token in ("TAPER", "TAPERRULE"):
                if rule:
                    kind = "taper"
                    width, extension = wire_width(layer, None)
                i += 2 if token == "TAPERRULE" else 1
            elif token == "NEW":
                fresh = True
                i += 1
            elif token == "RECT":
                box = [int(value) for value in tokens[i + 2:i + 6]]
                add_shape(layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]),
                          owner, kind, rule)
                i += 7
            elif token == "VIRTUAL":
                virtual = True
                i += 1
            elif token == "MASK":
                i += 2
            elif token == "+":
                if tokens[i + 1] == "STYLE":
                    raise CheckError(f"net {owner_names[owner]} uses a wire STYLE, which this check does not read")
                if not (special and tokens[i + 1] in ("SHAPE", "MASK")):
                    return i
                i += 3
            else:
                raise CheckError(f"unexpected '{token}' in the wiring of net {owner_names[owner]}")
        return i

    # Read the DEF
    components = {"name": [], "macro": array.array("i"), "x": array.array("i"), "y": array.array("i"),
                  "orient": []}
    macro_names = list(macros)
    macro_index = {name: k for k, name in enumerate(macro_names)}
    ndr_nets = {}
    ndr_pins = {}
    section = None
    declared = {}
    counted = {}
    progress(f"reading {arguments.def_path}")
    for statement in def_statements(arguments.def_path):
        head = statement[0] if statement else ""

        # Close a section
        if head == "END":
            if statement[1] == "DESIGN":
                section = "DESIGN"
                break
            if section in declared and counted.get(section, 0) != declared[section]:
                raise CheckError(f"{section} declares {declared[section]} entries but holds {counted.get(section, 0)}")
            if section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                progress(f"{section}: {counted.get(section, 0)} read")
            section = None
            continue

        # Open a section or read a header line
        if section is None:
            if head in SECTIONS:
                section = head
                declared[head] = int(statement[1])
            elif head in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                section = head
            elif statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(statement[3])
                for name, rects in lef_vias.items():
                    metal = [(layer, [units_of(value) for value in box]) for layer, box in rects if layer in store]
                    ends = sorted({layer for layer, _ in metal}, key=order.get)
                    if len(ends) != 2 or any(layer not in layers for layer, _ in rects):
                        raise CheckError(f"LEF via {name} does not join two known routing layers")
                    vias[name] = {"rects": metal, "bottom": ends[0], "top": ends[-1]}
            continue
        if head != "-":
            continue
        if units is None:
            raise CheckError("the DEF has no UNITS DISTANCE MICRONS ahead of its sections")
        counted[section] = counted.get(section, 0) + 1
        if section == "NETS" and counted[section] % 20000 == 0:
            progress(f"NETS: {counted[section]} read")

        # Vias of the DEF
        if section == "VIAS":
            name = statement[1]
            rects = []
            parameters = {}
            k = 2
            while k < len(statement):
                if statement[k:k + 2] == ["+", "RECT"]:
                    layer = statement[k + 2]
                    j = k + 3
                    if statement[j] == "+":
                        j += 3
                    rects.append((layer, [int(statement[j + n]) for n in (1, 2, 5, 6)]))
                    k = j + 8
                elif statement[k] == "+":
                    key = statement[k + 1]
                    k += 2
                    values = []
                    while k < len(statement) and statement[k] != "+":
                        values.append(statement[k])
                        k += 1
                    parameters[key] = values
                else:
                    raise CheckError(f"via {name}: unexpected '{statement[k]}'")
            if "POLYGON" in parameters:
                raise CheckError(f"via {name} has a polygon, which this check does not read")

            # Expand a generated cut array into its two metal shapes
            if "VIARULE" in parameters:
                bottom, _, top = parameters["LAYERS"]
                cut_x, cut_y = (int(value) for value in parameters["CUTSIZE"])
                space_x, space_y = (int(value) for value in parameters["CUTSPACING"])
                enclosure = [int(value) for value in parameters["ENCLOSURE"]]
                rows, columns = (int(value) for value in parameters.get("ROWCOL", ["1", "1"]))
                origin = [int(value) for value in parameters.get("ORIGIN", ["0", "0"])]
                offset = [int(value) for value in parameters.get("OFFSET", ["0", "0", "0", "0"])]
                span_x = columns * cut_x + (columns - 1) * space_x
                span_y = rows * cut_y + (rows - 1) * space_y
                for layer, (enclosure_x, enclosure_y), (offset_x, offset_y) in (
                        (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                    x1 = -(span_x // 2) - enclosure_x + offset_x + origin[0]
                    y1 = -(span_y // 2) - enclosure_y + offset_y + origin[1]
                    rects.append((layer, [x1, y1, x1 + span_x + 2 * enclosure_x, y1 + span_y + 2 * enclosure_y]))
            metal = [(layer, box) for layer, box in rects if layer in store]
            ends = sorted({layer for layer, _ in metal}, key=order.get)
            if len(ends) != 2 or any(layer not in layers for layer, _ in rects):
                raise CheckError(f"via {name} does not join two known routing layers")
            vias[name] = {"rects": metal, "bottom": ends[0], "top": ends[-1]}

        # Non-default rules
        elif section == "NONDEFAULTRULES":
            name = statement[1]
            rules[name] = {}
            k = 2
            while k < len(statement):
                if statement[k:k + 2] != ["+", "LAYER"]:
                    k += 1
                    continue
                layer = statement[k + 2]
                if layer not in store:
                    raise CheckError(f"rule {name} names unknown routing layer {layer}")
                rules[name][layer] = {}
                k += 3
                while k < len(statement) and statement[k] != "+":
                    try:
                        rules[name][layer][statement[k]] = int(statement[k + 1])
                    except (ValueError, IndexError):
                        raise CheckError(f"rule {name}: cannot read {statement[k]} on {layer}")
                    k += 2

        # Placed components
        elif section == "COMPONENTS":
            name, macro = statement[1], statement[2]
            if macro not in macro_index:
                raise CheckError(f"component {name} uses macro {macro}, which no LEF defines")
            for k in range(3, len(statement) - 5):
                if statement[k] in ("PLACED", "FIXED", "COVER") and statement[k + 1] == "(":
                    components["name"].append(name)
                    components["macro"].append(macro_index[macro])
                    components["x"].append(int(statement[k + 2]))
                    components["y"].append(int(statement[k + 3]))
                    components["orient"].append(statement[k + 5])
                    break

        # Design pins
        elif section == "PINS":
            net = statement[statement.index("NET") + 1] if "NET" in statement else statement[1]
            owner = net_owner(net)
            shapes = []
            for k, word in enumerate(statement):
                if statement[k - 1] != "+":
                    continue
                if word == "LAYER":
                    j = statement.index("(", k)
                    shapes.append((statement[k + 1], [int(statement[j + n]) for n in (1, 2, 5, 6)]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(statement[k + 2]), int(statement[k + 3]), statement[k + 5]
                    for layer, box in shapes:
                        box = orient_box(box, orient)
                        add_shape(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), owner)
                    shapes = []
                elif word in ("POLYGON", "VIA"):
                    raise CheckError(f"pin {statement[1]} has a {word} shape, which this check does not read")

        # Power and ground wiring
        elif section == "SPECIALNETS":
            owner = net_owner(statement[1])
            k = 2
            while k < len(statement):
                if statement[k] == "+" and statement[k + 1] in WIRING:
                    k = walk(statement, k + 2, owner, True)
                elif statement[k:k + 2] == ["+", "SHIELD"]:
                    k = walk(statement, k + 3, owner, True)
                elif statement[k:k + 2] == ["+", "RECT"]:
                    j = k + 3
                    if statement[j] == "+":
                        j += 3
                    add_shape(statement[k + 2], tuple(int(statement[j + n]) for n in (1, 2, 5, 6)), owner)
                    k = j + 8
                elif statement[k:k + 2] in (["+", "POLYGON"], ["+", "VIA"]):
                    raise CheckError(f"special net {statement[1]} has a {statement[k + 1]} shape, "
                                     f"which this check does not read")
                else:
                    k += 1

        # Signal and clock wiring
        elif section == "NETS":
            name = statement[1]
            owner = net_owner(name)
            rule = None
            if "NONDEFAULTRULE" in statement:
                rule = statement[statement.index("NONDEFAULTRULE") + 1]
                if rule not in rules:
                    raise CheckError(f"net {name} uses rule {rule}, which the DEF does not define")
                ndr_nets[name] = rule
                k = 2
                while statement[k] == "(":
                    if statement[k + 1] not in ("PIN", "*"):
                        ndr_pins.setdefault(statement[k + 1], {})[statement[k + 2]] = owner
                    k = statement.index(")", k) + 1
            if "SUBNET" in statement or "VPIN" in statement:
                raise CheckError(f"net {name} has subnets or virtual pins, which this check does not read")
            k = 2
            while k < len(statement):
                if statement[k] == "+" and statement[k + 1] in WIRING:
                    k = walk(statement, k + 2, owner, False, rule)
                else:
                    k += 1

    if section != "DESIGN":
        raise CheckError("the DEF ends before END DESIGN")
    if "NETS" not in counted:
        raise CheckError("the DEF has no routed nets")
    if not ndr_nets:
        raise CheckError("no net in the DEF carries a non-default rule")
    judged = [shape for shape in ndr_shapes if not shape["tapered"]]
    if not judged:
        raise CheckError(f"the {len(ndr_nets)} nets with a non-default rule have no routed shapes outside tapers")
    for rule in sorted(set(ndr_nets.values())):
        progress(f"rule {rule}: {sum(1 for value in ndr_nets.values() if value == rule)} nets")
    progress(f"{len(ndr_shapes)} rule-net shapes, {len(judged)} of them outside tapers")

    # Look up the spacings
    spacing = {}
    for shape in ndr_shapes:
        key = (shape["layer"], shape["rule"])
        value = rules[shape["rule"]].get(shape["layer"], {}).get("SPACING")
        if value is None and not shape["tapered"]:
            raise CheckError(f"rule {shape['rule']} gives no spacing on {shape['layer']}")
        if value is not None:
            spacing[key] = value
    default = {}
    for layer in {shape["layer"] for shape in ndr_shapes}:
        value = layers[layer]["spacing"] if layers[layer]["spacing"] is not None else layers[layer]["table"]
        if value is None:
            raise CheckError(f"LEF layer {layer} has no default spacing")
        default[layer] = units_of(value)

    # Index the rule-net shapes on a grid
    reach = {}
    for (layer, _), value in spacing.items():
        reach[layer] = max(reach.get(layer, 0), 2 * value)
    cells = {}
    for index, shape in enumerate(ndr_shapes):
        shape["reach"] = reach.get(shape["layer"], 2 * default[shape["layer"]])
        x1, y1, x2, y2 = shape["box"]
        grow = shape["reach"]
        for gx in range((x1 - grow) // GRID, (x2 + grow) // GRID + 1):
            for gy in range((y1 - grow) // GRID, (y2 + grow) // GRID + 1):
                cells.setdefault((shape["layer"], gx, gy), []).append(index)
    occupied = {(gx, gy) for _, gx, gy in cells}

    # Add pins and obstructions of cells near rule-net shapes
    scaled = {}
    near = 0
    for k, name in enumerate(components["name"]):
        macro_name = macro_names[components["macro"][k]]
        if macro_name not in scaled:
            macro = macros[macro_name]
            scaled[macro_name] = {
                "size": (units_of(macro["size"][0]), units_of(macro["size"][1])),
                "shapes": [(pin, layer, [units_of(value + macro["origin"][n % 2]) for n, value in enumerate(box)])
                           for pin, shapes in list(macro["pins"].items()) + [(None, macro["obs"])]
                           for layer, box in shapes if layer in store]}
        cell = scaled[macro_name]
        if not cell["shapes"]:
            continue
        orient = components["orient"][k]
        frame = orient_box((0, 0, cell["size"][0], cell["size"][1]), orient)
        x1, y1 = components["x"][k], components["y"][k]
        x2, y2 = x1 + frame[2] - frame[0], y1 + frame[3] - frame[1]
        if not any((gx, gy) in occupied for gx in range(x1 // GRID, x2 // GRID + 1)
                   for gy in range(y1 // GRID, y2 // GRID + 1)):
            continue
        near += 1
        pins = ndr_pins.get(name, {})
        owners = {}
        for pin, layer, box in cell["shapes"]:
            if pin not in owners:
                if pin in pins:
                    owners[pin] = pins[pin]
                else:
                    owners[pin] = len(owner_names)
                    owner_names.append(f"{name}/{pin}" if pin else f"{name} (obstruction)")
                    owner_nets.append(-1)
            box = orient_box(box, orient)
            add_shape(layer, (box[0] + x1 - frame[0], box[1] + y1 - frame[1],
                              box[2] + x1 - frame[0], box[3] + y1 - frame[1]), owners[pin])
    progress(f"added pins and obstructions of {near} cells near rule-net shapes")

    # Measure every shape of another net near a rule-net shape
    records = []
    closest = {}
    used_layers = sorted({shape["layer"] for shape in ndr_shapes}, key=order.get)
    for layer in used_layers:
        columns = store[layer]
        for k in range(len(columns[4])):
            x1, y1, x2, y2 = columns[0][k], columns[1][k], columns[2][k], columns[3][k]
            candidates = set()
            for gx in range(x1 // GRID, x2 // GRID + 1):
                for gy in range(y1 // GRID, y2 // GRID + 1):
                    hit = cells.get((layer, gx, gy))
                    if hit:
                        candidates.update(hit)
            other = columns[4][k]
            for index in candidates:
                shape = ndr_shapes[index]
                if owner_nets[shape["owner"]] == owner_nets[other]:
                    continue
                distance, marker = gap(shape["box"], (x1, y1, x2, y2))
                if distance >= shape["reach"]:
                    continue
                records.append({"layer": layer, "net": shape["owner"], "other": other, "distance": distance,
                                "box": marker, "tapered": shape["tapered"],
                                "rule": spacing.get((layer, shape["rule"])), "default": default[layer]})
                if distance < closest.get(index, shape["reach"]):
                    closest[index] = distance
        progress(f"{layer}: {len(columns[4])} shapes measured")

    # Count places per layer
    judged_records = [record for record in records if not record["tapered"]]
    below_rule = places([record for record in judged_records if record["distance"] < record["rule"]])
    below_default = places([record for record in judged_records if record["distance"] < record["default"]])
    tapered_below = places([record for record in records if record["tapered"] and record["rule"] is not None
                            and record["distance"] < record["rule"]])
    print()
    print(f"{'layer':<6}{'rule um':>9}{'default um':>12}{'shapes':>8}{'tapered':>9}"
          f"{'< rule':>8}{'< default':>11}{'worst um':>10}")
    for layer in used_layers:
        on_layer = [k for k, shape in enumerate(ndr_shapes) if shape["layer"] == layer]
        checked = [k for k in on_layer if not ndr_shapes[k]["tapered"]]
        rule_text = "/".join(f"{value / units:.3f}" for (name, _), value in sorted(spacing.items())
                             if name == layer) or "-"
        distances = [closest[k] for k in checked if k in closest]
        if distances:
            worst_text = f"{min(distances) / units:.3f}"
        elif checked:
            worst_text = f">{reach[layer] / units:.3f}"
        else:
            worst_text = "-"
        print(f"{layer:<6}{rule_text:>9}{default[layer] / units:>12.3f}{len(checked):>8}"
              f"{len(on_layer) - len(checked):>9}"
              f"{sum(1 for record in below_rule if record['layer'] == layer):>8}"
              f"{sum(1 for record in below_default if record['layer'] == layer):>11}{worst_text:>10}")
    print()
    print(f"Tapered shapes closer than the rule's spacing, allowed at pins: {len(tapered_below)} places")

    # List the closest places
    worst_places = places(judged_records)[:WORST_LISTED]
    if worst_places:
        print()
        print(f"Closest places of rule-net shapes outside tapers (up to {WORST_LISTED}):")
        print(f"  {'layer':<6}{'um':>7}  {'verdict':<11}{'x, y um':<20}net / other")
        for record in worst_places:
            box = record["box"]
            if record["distance"] < record["default"]:
                verdict = "< default"
            elif record["distance"] < record["rule"]:
                verdict = "< rule"
            else:
                verdict = "ok"
            location = f"{(box[0] + box[2]) / 2 / units:.3f}, {(box[1] + box[3]) / 2 / units:.3f}"
            print(f"  {record['layer']:<6}{record['distance'] / units:>7.3f}  {verdict:<11}{location:<20}"
                  f"{owner_names[record['net']]} / {owner_names[record['other']]}")
    print()
    progress("done")

    if below_rule:
        print(f"ndr_spacing: FAIL, {len(below_rule)} places closer than the rule's spacing, "
              f"{len(below_default)} of them closer than the default spacing")
        return 1
    print("ndr_spacing: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ndr_spacing: FAIL, {error}")
        sys.exit(1)
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"ndr_spacing: FAIL, cannot parse the input ({type(error).__name__}: {error})")
        sys.exit(1)
