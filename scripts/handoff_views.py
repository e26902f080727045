#!/usr/bin/env python3
"""Hand-off views from the written ones"""

import argparse
import re
import sys

LOW_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
FULL_LAYERS = ["M6", "M7"]


def drop_tool_header(lines):
    while lines and re.match(r"^\s*(#|/\*)\s*(generated-by|libraries):", lines[0]):
        lines.pop(0)
    return lines


def strap_boxes(def_text, layer):
    """Supply stripes on one layer of the DEF as boxes in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
    pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
    boxes = []
    for width, x1, y1, x2, y2 in re.findall(pattern, special):
        x1, y1, half = int(x1), int(y1), int(width) // 2
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        boxes.append(tuple(value / units for value in box))
    return sorted(set(boxes))


def rect(box):
    return "      RECT  " + " ".join(f"{value:g}" for value in box) + " ;\n"


def write_lef(args):
    lines = drop_tool_header(open(args.input).read().splitlines(keepends=True))
    text = "".join(lines)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    keepout = float(args.keepout)

    # Replace the obstructions: M1 to M5 open over the keep-out, M6 and M7 closed, M8 straps as drawn
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit("handoff_views: the abstract has no OBS section")
    outside = [(0, keepout, width, height), (0, 0, width - keepout, keepout)]
    body = "  OBS\n"
    for layer in LOW_LAYERS:
        body += f"    LAYER {layer} ;\n" + "".join(rect(box) for box in outside)
    for layer in FULL_LAYERS:
        body += f"    LAYER {layer} ;\n" + rect((0, 0, width, height))
    straps = strap_boxes(open(args.def_file).read(), "M8")
    if not straps:
        sys.exit("handoff_views: no M8 straps in the DEF")
    body += "    LAYER M8 ;\n" + "".join(rect(box) for box in straps)
    body += "  END\n"
    text = text[:obstruction.start()] + body + text[obstruction.end():]

    header = "# Mallorca-DUC abstract, written by 'make views' (flow/views.tcl, scripts/handoff_views.py)\n"
    open(args.output, "w").write(header + text)
    print(f"handoff_views: {args.output}, {width:g} x {height:g} um, keep-out {keepout:g} um open on M1 to M5, "
          f"{len(straps)} M8 straps")


def write_lib(args):
    lines = drop_tool_header(open(args.input).read().splitlines(keepends=True))
    header = f"/* Mallorca-DUC timing model at {args.corner}, written by 'make views' (flow/views.tcl) */\n"
    open(args.output, "w").write(header + "".join(lines))
    print(f"handoff_views: {args.output}")


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"handoff_views: unreadable arrival line in {path}: {line.strip()}")
        arrivals[words[0]] = float(words[1])
    return arrivals


def write_sdc(args):
    slow, fast = read_arrivals(args.slow_arrival), read_arrivals(args.fast_arrival)
    lines = drop_tool_header(open(args.input).read().splitlines())
    body = []
    moved = 0
    for line in lines:
        if re.match(r"^#+$|^# Created by|^current_design ", line):
            continue

        # Count each budget from the clock pin, with the binding corner's mean register arrival
        match = re.match(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay "
                         r"-reference_pin \[get_pins \{[^}]+\}\] (.*)$", line)
        if match:
            kind, value, clock, side, ports = match.groups()
            if clock not in slow or clock not in fast:
                sys.exit(f"handoff_views: no mean arrival of {clock}")
            arrival = slow[clock] if side == "max" else fast[clock]
            value = float(value) + (arrival if kind == "input" else -arrival)
            line = f"set_{kind}_delay {value:.1f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {ports}"
            moved += 1
        elif "-reference_pin" in line or "get_pins" in line:
            sys.exit(f"handoff_views: a constraint names an inner pin: {line}")

        # Drop the SRAM's own derate, which names a cell that the top doesn't have
        if line.startswith("set_timing_derate") and "get_lib_cells" in line:
            continue
        if line.startswith("set_max_delay") and not any(entry.startswith("set_max_delay") for entry in body):
            body.append("# The register port's crossings are bounded to one core period, since each request and")
            body.append("# acknowledge level passes a two-flop synchronizer and the data is held. The resets are")
            body.append("# asserted asynchronously into their synchronizers, so they get a bound in place of a budget.")
        body.append(line)
    if not moved:
        sys.exit("handoff_views: no port budget found")

    header = [
        f"# Mallorca-DUC hand-off constraints, {args.grade} speed grade, written by 'make views' (flow/views.tcl,",
        "# scripts/handoff_views.py)",
        "# The block's budgets count from the mean arrival of each clock at its registers. Here they count from the",
        "# clock pins: setup budgets with the SS mean arrival, hold budgets with the FF one.",
    ]
    for clock in sorted(slow):
        header.append(f"# Mean register clock arrival of {clock}: {slow[clock]:.1f} ps at SS, {fast[clock]:.1f} ps at FF")
    open(args.output, "w").write("\n".join(header + body) + "\n")
    print(f"handoff_views: {args.output}, {moved} port budgets moved to the clock pins")


parser = argparse.ArgumentParser()
kinds = parser.add_subparsers(dest="kind", required=True)
lef = kinds.add_parser("lef")
lef.add_argument("input")
lef.add_argument("output")
lef.add_argument("--def", dest="def_file", required=True)
lef.add_argument("--keepout", required=True)
lib = kinds.add_parser("lib")
lib.add_argument("input")
lib.add_argument("output")
lib.add_argument("--corner", required=True)
sdc = kinds.add_parser("sdc")
sdc.add_argument("input")
sdc.add_argument("output")
sdc.add_argument("--slow-arrival", required=True)
sdc.add_argument("--fast-arrival", required=True)
sdc.add_argument("--grade", required=True)
args = parser.parse_args()
{"lef": write_lef, "lib": write_lib, "sdc": write_sdc}[args.kind](args)
