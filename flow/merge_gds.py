# Mallorca-DUC GDS merge

import sys

import pya

# Take the DEF reader's layer map and options from the platform's technology
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology names its LEFs relative to the DEF's folder, so give them with full paths.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

# Read the routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}, {layout.cells()} cells", flush=True)

# Replace each cell outline by the kit's layout of that cell
replaced = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name == top.name or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print(f"merge_gds: {path}: {len(replaced)} cells replaced so far", flush=True)

# Empty the SRAM's cell, which has no layout in the kit. Its pin shapes from the LEF would stand
# 24 nm from its own supply stripes, closer than the M4 spacing rule, so it stays a black box.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()

# Stop on a placed standard cell with no layout
missing = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if "_ASAP7_75t_" in name and name not in replaced:
        missing.append(name)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells, such as {missing[0]}", flush=True)
    sys.exit(1)

layout.write(out)
print(f"merge_gds: wrote {out}", flush=True)
