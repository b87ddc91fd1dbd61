# IOC GDS merge

import json
import re
import sys

import pya

with open(inputs) as file:
    settings = json.load(file)

# Read the routed DEF with the kit's layer map, taking the LEFs by full path
# because the technology file counts its own LEF paths from the DEF's folder.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"]
layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()
print(f"gds: read {settings['def']}, top cell {top.name}")

# Empty the abstracts that the LEFs gave, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
used = {layout.cell(index).name for index in top.each_child_cell()}

# Merge the cell layouts into the empty masters
for path in settings["cell_gds"]:
    layout.read(path)
    print(f"gds: merged {path}")
drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty() or cell.child_cells()}

# Macros that ship no layout may stay empty; any other master must have one
allowed = re.compile(settings["allow_empty"])
missing = sorted(name for name in used - drawn if not name.startswith("VIA"))
empty = [name for name in missing if allowed.fullmatch(name)]
if empty:
    print(f"gds: {len(empty)} masters have no layout and stay empty: {' '.join(empty)}")
faults = [name for name in missing if not allowed.fullmatch(name)]
if faults:
    print(f"gds: masters without a layout: {' '.join(faults)}")
    sys.exit(1)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    print(f"gds: {len(layout.top_cells())} top cells after the merge")
    sys.exit(1)

layout.write(settings["gds"])
print(f"gds: wrote {settings['gds']} with {len(used)} masters under {top.name}")
