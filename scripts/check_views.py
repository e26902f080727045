#!/usr/bin/env python3
"""Hand-off views read at a top level"""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLAN = [("west", "M4", r"band_.*|frame_strobe"), ("east", "M4", r"dac_.*"), ("north", "M5", r"reg_.*"),
        ("south", "M5", r"clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*")]
CORNERS = {"slow": "ss", "fast": "ff"}
PARASITICS = {"recovered": "final.spef", "eco": "eco.spef"}

# A model's table lookup and the flat path differ by interpolation and slew rounding only
TOLERANCE_PS = 2.0


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def expect(self, condition, text):
        print(f"{self.name}: {'pass' if condition else 'FAIL'}: {text}")
        self.failures += not condition


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^export (\w+) \?= (.*)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def netlist_ports(path):
    """(name, direction, width or None) of the routed netlist's top module, in order."""
    text = open(path).read()
    module = text[:text.index("endmodule")]
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", module, re.M)
    if not ports:
        sys.exit("check_views: no port in the routed netlist")
    return [(name, direction, int(high) - int(low) + 1 if high else None) for direction, high, low, name in ports]


def port_bits(ports):
    bits = {}
    for name, direction, width in ports:
        for bit in range(width) if width else [None]:
            bits[name if bit is None else f"{name}[{bit}]"] = direction
    return bits


def write_top(ports, path):
    lines = ["module duc_top ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append("  duc u_duc (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def read_lef(path):
    """Size, pins as {name: [(layer, box)]} and obstructions as {layer: [box]} of the one macro."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins, obstructions = {}, {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[name] = shapes(body)
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    for layer, box in shapes(block.group(1) if block else ""):
        obstructions.setdefault(layer, []).append(box)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def shapes(body):
    found, layer = [], None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def covered(boxes, region):
    """Whether the boxes together cover every point of region, by cells between their edges."""
    xs = sorted({region[0], region[2]} | {b[i] for b in boxes for i in (0, 2) if region[0] < b[i] < region[2]})
    ys = sorted({region[1], region[3]} | {b[i] for b in boxes for i in (1, 3) if region[1] < b[i] < region[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


def overlaps(box, region):
    return box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3]


def check_lef(lef, def_file, netlist, config):
    check = Check("check_views: abstract")
    size, pins, obstructions = read_lef(lef)
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                 f"size {size} equals the die {width:g} x {height:g} um")

    # Every port a pin on its planned edge and layer
    bits = port_bits(netlist_ports(netlist))
    missing = sorted(set(bits) - set(pins))
    extra = sorted(set(pins) - set(bits) - {"VDD", "VSS"})
    check.expect(not missing and not extra, f"{len(bits)} ports are pins ({len(missing)} missing, {len(extra)} unknown"
                 + (f", such as {(missing + extra)[0]})" if missing or extra else ")"))
    for edge, layer, pattern in PLAN:
        members = [name for name in bits if re.fullmatch(pattern, name) and name in pins]
        wrong = []
        for name in members:
            for pin_layer, box in pins[name]:
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                distances = {"west": x, "east": width - x, "south": y, "north": height - y}
                if pin_layer != layer or min(distances, key=distances.get) != edge or min(distances.values()) > 0.5:
                    wrong.append(f"{name} on {pin_layer} at {x:g} {y:g}")
        check.expect(members and not wrong, f"{len(members)} pins of {pattern} on the {edge} edge on {layer}"
                     + (f", {len(wrong)} not, such as {wrong[0]}" if wrong else ""))
    unplanned = [name for name in bits if not any(re.fullmatch(pattern, name) for _, _, pattern in PLAN)]
    check.expect(not unplanned, f"every port has a planned edge ({' '.join(unplanned[:3])})")
    for net in ("VDD", "VSS"):
        layers = {layer for layer, _ in pins.get(net, [])}
        check.expect(layers == {"M9"}, f"{net} pins on M9 ({' '.join(sorted(layers))})")

    # Obstructions on M1 to M7, open on M1 to M5 over the keep-out
    keepout = float(config["KEEPOUT_SIZE"])
    outline = (0.0, 0.0, width, height)
    corner = (width - keepout, 0.0, width, keepout)
    for layer in LAYERS[:7]:
        boxes = obstructions.get(layer, [])
        if layer in LAYERS[:5]:
            rest = [(0.0, keepout, width, height), (0.0, 0.0, width - keepout, keepout)]
            check.expect(all(covered(boxes, part) for part in rest), f"{layer} obstructed outside the keep-out")
            check.expect(not any(overlaps(box, corner) for box in boxes), f"{layer} open over the keep-out")
        else:
            check.expect(covered(boxes, outline), f"{layer} obstructed over the whole block")
    return check.failures


def unclocked_ports(sdc):
    """Ports whose bounds ignore the clock latency."""
    text = open(sdc).read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            ports |= set(re.findall(r"get_ports \{([^}]+)\}", line))
    return ports


def run_session(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"check_views: session failed ({result.returncode}), see {log}")


def timing(args, folder, side, corner, lib=None):
    suffix = CORNERS[corner]
    environment = dict(os.environ, PORT_SIDE=side, PORT_CORNER=corner, VIEW_DIR=args.views,
                       VIEW_LEF=args.lef or f"{args.views}/duc.lef", VIEW_LIB=lib or f"{args.views}/duc_{suffix}.lib",
                       VIEW_SDC=args.view_sdc, BLOCK_SDC=args.block_sdc,
                       TOP_NETLIST=f"{folder}/duc_top.v", PORT_TIMING=f"{folder}/{side}_{suffix}.csv",
                       FLOW_DIR=os.path.abspath("flow"), BUILD_DIR=os.path.abspath(args.build),
                       BLOCK_DB=os.path.abspath(f"{args.build}/{args.source}.odb"),
                       BLOCK_SPEF=os.path.abspath(f"{args.build}/{PARASITICS[args.source]}"))
    command = shlex.split(args.layout) + ["scripts/port_timing.tcl"]
    run_session(command, environment, f"{folder}/{side}_{suffix}.log")
    # Keep each check's worst slack; bounds that ignore the clock latency get it back, as the model's arcs hold it
    figures = {}
    for line in open(environment["PORT_TIMING"]):
        port, direction, check, clock, slack, latency = line.strip().split(",")
        if slack == "none":
            figures.setdefault((port, check), (direction, "", None))
            continue
        value = float(slack) + (float(latency) if port in args.unclocked else 0.0)
        known = figures.get((port, check))
        if known is None or known[2] is None or value < known[2]:
            figures[port, check] = (direction, clock, value)
    return figures


def compare(corner, model, flat, table):
    check = Check(f"check_views: timing {CORNERS[corner].upper()}")
    keys = sorted(set(model) | set(flat))
    differences, lost = [], []
    for key in keys:
        one, other = model.get(key), flat.get(key)
        if one is None or other is None or (one[2] is None) != (other[2] is None):
            lost.append(f"{key[0]} {key[1]}")
            continue
        if one[2] is None:
            continue
        differences.append((abs(one[2] - other[2]), key, one, other))
    timed = len(differences)
    check.expect(not lost, f"the model times each port check that the block times ({len(lost)} differ"
                 + (f", such as {lost[0]})" if lost else ")"))
    worst = sorted(differences, reverse=True)
    over = [entry for entry in worst if entry[0] > TOLERANCE_PS]
    check.expect(timed > 0 and not over, f"{timed} port checks within {TOLERANCE_PS:g} ps of the flat block"
                 + (f", {len(over)} beyond, worst {over[0][1][0]} {over[0][1][1]} by {over[0][0]:.2f} ps" if over else ""))
    # List the worst difference of each kind of port check
    for direction in ("input", "output"):
        for kind in ("setup", "hold"):
            entries = [entry for entry in worst if entry[2][0] == direction and entry[1][1] == kind]
            if not entries:
                continue
            difference, (port, _), one, other = entries[0]
            line = (f"{CORNERS[corner].upper()},{direction},{kind},{len(entries)},{port},{other[1]},"
                    f"{other[2]:.2f},{one[2]:.2f},{one[2] - other[2]:+.2f}")
            table.append(line)
            print(f"check_views: worst {line}")
    return check.failures


def fault_lib(source, target):
    """Copy the model with the first setup arc made 40 ps longer."""
    text = open(source).read()
    match = re.search(r"timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\((.*?)\);", text, re.S)
    if not match:
        sys.exit("check_views: no setup arc to change in the model")
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 40:g}", match.group(1))
    open(target, "w").write(text[:match.start(1)] + values + text[match.end(1):])


def fault_lef(source, target):
    """Copy the abstract with the first band pin moved from M4 to M6."""
    text = open(source).read()
    match = re.search(r"(  PIN band_\S+\n.*?LAYER )M4( ;)", text, re.S)
    if not match:
        sys.exit("check_views: no band pin to move in the abstract")
    open(target, "w").write(text[:match.start()] + match.group(1) + "M6" + match.group(2) + text[match.end():])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--block-sdc", default="constraints/func.sdc")
    parser.add_argument("--view-sdc", help="the grade's hand-off constraints (default: the views' duc.sdc)")
    parser.add_argument("--lef", help="an abstract other than the views' own")
    parser.add_argument("--source", choices=sorted(PARASITICS), default="recovered",
                        help="the database that the views were written from, timed flat")
    parser.add_argument("--netlist", help="the routed netlist, for the ports (default: the source's)")
    parser.add_argument("--def", dest="def_file", help="the layout, for the die (default: the source's)")
    parser.add_argument("--abstract-only", action="store_true", help="hold the abstract to the floorplan, and time nothing")
    parser.add_argument("--self-test", action="store_true", help="see a changed arc and a moved pin fail")
    parser.add_argument("--table", help="write the worst differences as CSV")
    args = parser.parse_args()
    args.layout = os.environ.get("LAYOUT_COMMAND", "")
    args.view_sdc = args.view_sdc or f"{args.views}/duc.sdc"
    folder = f"{args.views}/check_{os.path.splitext(os.path.basename(args.view_sdc))[0]}"
    os.makedirs(folder, exist_ok=True)
    netlist = args.netlist or f"{args.build}/{args.source}.v"
    def_file = args.def_file or f"{args.build}/{args.source}.def"
    paths = [netlist, def_file, args.lef or f"{args.views}/duc.lef"]
    if not args.abstract_only:
        paths += [f"{args.build}/{args.source}.odb", f"{args.build}/{PARASITICS[args.source]}"]
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"check_views: missing {path}")
    config = settings(args.config)
    args.unclocked = set() if args.abstract_only else unclocked_ports(args.view_sdc)

    if args.self_test:
        faults = f"{folder}/faults"
        shutil.rmtree(faults, ignore_errors=True)
        os.makedirs(faults)
        fault_lef(args.lef or f"{args.views}/duc.lef", f"{faults}/duc.lef")
        caught = check_lef(f"{faults}/duc.lef", def_file, netlist, config) > 0
        print(f"check_views: self-test: a pin moved to M6 {'fails' if caught else 'PASSES'}")
        if args.abstract_only:
            return 0 if caught else 1
        if not args.layout:
            sys.exit("check_views: LAYOUT_COMMAND is not set")
        write_top(netlist_ports(netlist), f"{faults}/duc_top.v")
        fault_lib(f"{args.views}/duc_ss.lib", f"{faults}/duc_ss.lib")
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            model = pool.submit(timing, args, faults, "model", "slow", f"{faults}/duc_ss.lib")
            flat = pool.submit(timing, args, faults, "flat", "slow")
            arc = compare("slow", model.result(), flat.result(), []) > 0
        print(f"check_views: self-test: a setup arc 40 ps longer {'fails' if arc else 'PASSES'}")
        return 0 if caught and arc else 1

    failures = check_lef(args.lef or f"{args.views}/duc.lef", def_file, netlist, config)
    if args.abstract_only:
        print(f"check_views: {'PASS' if not failures else 'FAIL'}")
        return 1 if failures else 0
    if not args.layout:
        sys.exit("check_views: LAYOUT_COMMAND is not set")
    write_top(netlist_ports(netlist), f"{folder}/duc_top.v")
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        jobs = {(side, corner): pool.submit(timing, args, folder, side, corner)
                for corner in CORNERS for side in ("model", "flat")}
        results = {key: job.result() for key, job in jobs.items()}
    table = ["corner,direction,check,ports,worst_port,clock,flat_slack_ps,model_slack_ps,difference_ps"]
    for corner in CORNERS:
        failures += compare(corner, results["model", corner], results["flat", corner], table)
    if args.table:
        open(args.table, "w").write("\n".join(table) + "\n")
    print(f"check_views: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


sys.exit(main())
