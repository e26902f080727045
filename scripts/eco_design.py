# Mallorca-DUC design description of the patched copy

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("--out", required=True, help="design description to write")
args = parser.parse_args()

source = os.path.join(args.copy, "design.json")
try:
    design = json.load(open(source))
except (OSError, ValueError) as error:
    sys.exit(f"eco_design: FAIL, cannot read {source} ({error})")


def moved(path):
    return os.path.join(args.copy, path)


# Point every source at the copy; the specification is the project's own
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The testbench opens tests/cases/NAME from the project's root, so each run names its case from there
depth = len(os.path.normpath("tests/cases").split(os.sep))
climb = "/".join([".."] * depth)
runs = []
for plusargs in bench["plusargs"]:
    found = re.search(r"\+test=(\S+)", plusargs)
    if not found:
        sys.exit(f"eco_design: FAIL, run without a test name: {plusargs}")
    runs.append(plusargs.replace(found.group(0), f"+test={climb}/{moved('tests/cases')}/{found.group(1)}"))
bench["plusargs"] = runs

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: wrote {args.out}, {len(design['files'])} sources, {len(runs)} runs", flush=True)
