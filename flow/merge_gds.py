# GDS merge

import os
import re
import sys

import pya

environment = os.environ
top = environment["DESIGN_TOP"]
empty = re.compile(environment["EMPTY_CELLS"])

# Read the routed DEF over the LEF views, with the platform's layer map
technology = pya.Technology()
technology.load(environment["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [environment["TECH_LEF"]] + environment["CELL_LEFS"].split()
                                   + environment["MACRO_LEFS"].split()]
layout = pya.Layout()
layout.read(environment["MERGE_DEF"], options)
print(f"merge: read {environment['MERGE_DEF']}")

# Empty the cells that the LEF views drew, keeping the vias, and read the
# cells' own layout in their place
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in environment["CELL_GDS"].split():
    layout.read(path)
    print(f"merge: read {path}")

# Keep the design's own tree only
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Every cell needs a layout, but for the macros that have none
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty.match(cell.name):
            print(f"merge: {cell.name} has no layout and stays empty, as a black box")
        else:
            print(f"merge: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge: error: {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(environment["MERGE_GDS"])
print(f"merge: wrote {environment['MERGE_GDS']}")
