#!/usr/bin/env python3
"""Placement density beside the keep-out"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CELL_LEFS, KIT_LEF, read_config, read_def, read_lef  # noqa: E402

BIN_UM = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--reach", type=float, default=40.0, help="width of the band beside the keep-out, um")
    parser.add_argument("--limit", type=float, default=80.0, help="densest bin allowed in the band, percent")
    parser.add_argument("--prefix", default="composite.", help="cells counted apart, by name")
    args = parser.parse_args()

    settings = read_config(args.config)
    cells = read_lef([os.path.join(os.environ["FLOW_HOME"], KIT_LEF, name) for name in CELL_LEFS])
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die_w = (design["die"][2] - design["die"][0]) / dbu
    margin = float(settings["CORE_MARGIN"])
    keepout = float(settings["KEEPOUT_SIZE"])
    print(f"placement_density: {args.def_file}, bins of {BIN_UM:g} um, band of {args.reach:g} um west and north of the keep-out")

    # Spread each standard cell's area over the bins it covers
    columns = int(die_w / BIN_UM) + 1
    rows = int((design["die"][3] - design["die"][1]) / dbu / BIN_UM) + 1
    used = [[0.0] * columns for _ in range(rows)]
    named = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if master is None:
            print(f"placement_density: FAIL, no LEF size for {component['master']}")
            return 1
        width, height = master["size"]
        x0, y0 = component["x"] / dbu, component["y"] / dbu
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        kind = blocked if component["master"].startswith("fakeram") else used
        for row in range(int(y0 // BIN_UM), int((y0 + height) // BIN_UM) + 1):
            for column in range(int(x0 // BIN_UM), int((x0 + width) // BIN_UM) + 1):
                if row >= rows or column >= columns:
                    continue
                dx = min(x0 + width, (column + 1) * BIN_UM) - max(x0, column * BIN_UM)
                dy = min(y0 + height, (row + 1) * BIN_UM) - max(y0, row * BIN_UM)
                if dx > 0 and dy > 0:
                    kind[row][column] += dx * dy
                    if kind is used and name.startswith(args.prefix):
                        named[row][column] += dx * dy

    # Judge the bins of the band, each against its free area inside the core
    right = die_w - margin
    band = []
    core = []
    for row in range(rows):
        for column in range(columns):
            x0, y0 = column * BIN_UM, row * BIN_UM
            x1, y1 = min(x0 + BIN_UM, right), y0 + BIN_UM
            in_band = x1 > die_w - keepout - args.reach and y0 < keepout + args.reach
            in_keepout = x0 >= die_w - keepout and y1 <= keepout
            if in_keepout or x1 <= x0:
                continue
            free = (x1 - max(x0, margin)) * (y1 - max(y0, margin)) - blocked[row][column]
            if free < 0.5 * BIN_UM * BIN_UM:
                continue
            entry = (100.0 * used[row][column] / free, 100.0 * named[row][column] / free, x0, y0, free)
            core.append(entry)
            if in_band:
                band.append(entry)
    if not band:
        print("placement_density: FAIL, no bin in the band")
        return 1
    total_free = sum(entry[4] for entry in band)
    mean = sum(entry[0] * entry[4] for entry in band) / total_free
    named_mean = sum(entry[1] * entry[4] for entry in band) / total_free
    worst = max(band)
    core_mean = sum(entry[0] * entry[4] for entry in core) / sum(entry[4] for entry in core)
    core_named = max(core, key=lambda entry: entry[1])
    print(f"placement_density: core, {len(core)} bins, mean {core_mean:.1f}%, densest {max(core)[0]:.1f}%; "
          f"{args.prefix}* densest {core_named[1]:.1f}% at x {core_named[2]:g}, y {core_named[3]:g} um")
    print(f"placement_density: band, {len(band)} bins, mean {mean:.1f}%, of which {args.prefix}* {named_mean:.1f}%")
    print(f"placement_density: densest bin {worst[0]:.1f}% ({args.prefix}* {worst[1]:.1f}%) at x {worst[2]:g}, y {worst[3]:g} um, limit {args.limit:g}%")
    if worst[0] > args.limit:
        print("placement_density: FAIL")
        return 1
    print("placement_density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
