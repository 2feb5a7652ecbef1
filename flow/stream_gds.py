# GDS of the block from its final DEF

import re
import sys

import pya


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


# Settings from the command line (klayout -rd NAME=VALUE)
design_def = globals().get("def_file")
out_file = globals().get("out_file")
tech_file = globals().get("tech_file")
lef_files = globals().get("lef_files", "").split()
gds_files = globals().get("gds_files", "").split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))
top_name = globals().get("top")
if not all([design_def, out_file, tech_file, lef_files, gds_files, top_name]):
    fail("def_file, out_file, tech_file, lef_files, gds_files and top must all be given")

# Reader settings of the platform, with its layer map
# The LEF files are named in full, since the technology file's own paths count from the DEF's folder and
# a DEF read from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Cells as empty references, filled from the cells' GDS below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
print(f"stream: reading {design_def}")
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no cell {top_name}")
print(f"stream: {top.child_instances()} instances in {top_name}")

# Cell layouts
for gds in gds_files:
    print(f"stream: merging {gds}")
    layout.read(gds)

# Cells without a layout
# The memories have only a LEF view, so they stay empty cells under their names
missing = []
allowed = []
for cell in layout.each_cell():
    if not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if cell.cell_index() == top.cell_index():
        continue
    if allow_empty.match(cell.name):
        cell.ghost_cell = False
        allowed.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
print(f"stream: {len(allowed)} cells left empty as allowed: {' '.join(sorted(allowed))}")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells remain")

# Vias of every routing level, by their numbers in the layer map
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
for name, number in via_layers.items():
    layer = layout.find_layer(pya.LayerInfo(number, 0))
    if layer is None or top.begin_shapes_rec(layer).at_end():
        fail(f"no via {name} in the layout")
print("stream: vias found on V1 to V7")

layout.write(out_file)
print(f"stream: wrote {out_file}")
