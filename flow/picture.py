# Picture of the floorplan

import re
import sys
from collections import deque

import pya


def fail(message):
    print(f"picture FAIL: {message}")
    sys.exit(1)


# Settings from the command line (klayout -rd NAME=VALUE)
design_def = globals().get("def_file")
out_file = globals().get("out_file")
lef_files = globals().get("lef_files", "").split()
width = int(globals().get("width", "720"))
if not all([design_def, out_file, lef_files]):
    fail("def_file, out_file and lef_files must all be given")

# Units from west to east, and their colours
unit_colors = {
    "u_pfb": 0xF58231,
    "u_lane0": 0xFFE119,
    "u_lane1": 0x3CB44B,
    "u_fft": 0xE6194B,
    "u_perm": 0xF032E6,
    "u_lane2": 0x42D4F4,
    "u_lane3": 0x4363D8,
    "u_ctrl": 0xDCBEFF,
    "u_regs": 0xBFEF45,
}

# Memory halo of the floorplan, in um
halo = 2.0

# Read the cell sizes
sizes = {}
memories = set()
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "BLOCK"]:
            memories.add(macro)
        elif words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the cells, pins and connections
print(f"picture: reading {design_def}")
component_line = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
placed_point = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) \S+ \)")
microns = None
die = None
cells = {}
pins = {}
nets = []
section = None
pin = None
in_connections = False
for line in open(design_def):
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif words[0] == "UNITS":
        microns = float(words[3])
    elif words[0] == "DIEAREA":
        die = [float(word) / microns for word in words if word.lstrip("-").isdigit()]
    elif section == "COMPONENTS":
        match = component_line.search(line)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, float(x) / microns, float(y) / microns, orient)
    elif section == "PINS":
        if words[0] == "-":
            pin = None if "SPECIAL" in words else words[1]
        match = placed_point.search(line)
        if match and pin:
            pins[pin] = (float(match.group(1)) / microns, float(match.group(2)) / microns)
    elif section == "NETS":
        if words[0] == "-":
            nets.append([])
            in_connections = True
        elif words[0] in ("+", "NEW"):
            in_connections = False
        if in_connections:
            nets[-1] += [name for name in connection.findall(line) if name != "PIN"]
if die is None or not cells or not pins or not nets:
    fail("the DEF lacks its die area, components, pins or nets")
unknown = {master for master, _, _, _ in cells.values()} - set(sizes)
if unknown:
    fail(f"no LEF gives the size of {len(unknown)} masters: {' '.join(sorted(unknown)[:10])}")
print(f"picture: {len(cells)} components, {len(pins)} signal pins, {len(nets)} nets")

# Assign every cell to a unit
# Only the registers and memories keep their unit in their names. Every other cell takes the unit of the
# nearest named cell across the signal nets, found breadth first from all of them at once.
nets_of = {}
for index, members in enumerate(nets):
    for name in members:
        nets_of.setdefault(name, []).append(index)
unit_of = {}
queue = deque()
for name in cells:
    unit = name.split(".")[0]
    if unit in unit_colors:
        unit_of[name] = unit
        queue.append(name)
searched = set()
while queue:
    name = queue.popleft()
    for index in nets_of.get(name, []):
        if index not in searched:
            searched.add(index)
            for other in nets[index]:
                if other not in unit_of:
                    unit_of[other] = unit_of[name]
                    queue.append(other)

# Draw the cells and memories
layout = pya.Layout()
top = layout.create_cell("picture")
unit_layers = {unit: layout.layer(number, 0) for number, unit in enumerate(unit_colors, 1)}
memory_layer = layout.layer(20, 0)
halo_layer = layout.layer(21, 0)
pin_layer = layout.layer(22, 0)
die_layer = layout.layer(23, 0)
text_layer = layout.layer(24, 0)

physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
counts = dict.fromkeys(unit_colors, 0)
drawn_memories = 0
missing = 0
for name, (master, x, y, orient) in cells.items():
    if physical.match(master):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    outline = pya.DBox(x, y, x + cell_width, y + cell_height)
    if master in memories:
        top.shapes(memory_layer).insert(outline)
        ring = pya.Region(outline.enlarged(halo, halo).to_itype(layout.dbu)) - pya.Region(outline.to_itype(layout.dbu))
        top.shapes(halo_layer).insert(ring)
        drawn_memories += 1
    elif name in unit_of:
        top.shapes(unit_layers[unit_of[name]]).insert(outline)
        counts[unit_of[name]] += 1
    else:
        missing += 1
# Draw the designed clock tree's upper levels and the spare cells, where the layout has them
# Each driver of the root, centre, arm, feed and tap levels is joined by a line to the tree cells that it drives.
tree_layer = layout.layer(25, 0)
spare_layer = layout.layer(26, 0)
tree_rank = [("clock_root", 0), ("clock_centre", 1), ("clock_arm_", 2), ("clock_lane_feed_", 2), ("clock_tap_", 4),
             ("clock_lane_tap_", 4)]


def rank_of(name):
    for prefix, rank in tree_rank:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return rank
    if name in cells and cells[name][0].startswith("ICG") and ".u_gate." in name:
        return 3
    return None


def centre_of(name):
    master, x, y, orient = cells[name]
    cell_width, cell_height = sizes[master]
    return x + cell_width / 2, y + cell_height / 2


tree_cells = [name for name in cells if rank_of(name) is not None] if "clock_root" in cells else []
for members in nets if tree_cells else []:
    ranked = [name for name in members if name in cells and rank_of(name) is not None]
    if len(ranked) < 2:
        continue
    driver = min(ranked, key=rank_of)
    for name in ranked:
        if name != driver:
            path = pya.DPath([pya.DPoint(*centre_of(driver)), pya.DPoint(*centre_of(name))], 0.6)
            top.shapes(tree_layer).insert(path)
for name in tree_cells:
    x, y = centre_of(name)
    half_size = 2.0 if rank_of(name) < 4 else 1.2
    top.shapes(tree_layer).insert(pya.DBox(x - half_size, y - half_size, x + half_size, y + half_size))
spares = [name for name in cells if name.startswith("spare_")]
for name in spares:
    x, y = centre_of(name)
    top.shapes(spare_layer).insert(pya.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
if tree_cells or spares:
    print(f"picture: {len(tree_cells)} cells of the clock tree's upper levels and {len(spares)} spare cells drawn")

# Find the spares put to use: those on a net that none of their group's tie cells drives
spare_name = re.compile(r"^(spare_\d+_\d+)_\d+$")
used = set()
for members in nets:
    for name in members:
        match = spare_name.match(name)
        if match and not any(other.startswith(match.group(1) + "_tie_") for other in members):
            used.add(name)
used_groups = {}
for name in sorted(used):
    used_groups.setdefault(spare_name.match(name).group(1), []).append(name)
if used:
    print(f"picture: {len(used)} spares in use, in {' '.join(used_groups)}")

for unit, count in counts.items():
    print(f"picture: {unit:8s} {count:6d} cells")
print(f"picture: {drawn_memories} memories, {missing} cells without a unit")
if min(counts.values()) == 0:
    fail("a unit has no cells")

# Frame and spacing in pixels
# The label font has a fixed size in pixels, so the margins are given in pixels and turned into microns.
left, bottom, right, top_edge = die
pixel = (right - left) / (width - 148)
area = pya.DBox(left - 64 * pixel, bottom - (72 if tree_cells or spares else 56) * pixel, right + 84 * pixel,
               top_edge + 20 * pixel)

# Mark the spares in use, each with a ring, and label each group above the die over a line to its cells
used_layer = layout.layer(27, 0)
for name in used:
    x, y = centre_of(name)
    ring = pya.DBox(x - 4 * pixel, y - 4 * pixel, x + 4 * pixel, y + 4 * pixel)
    inner = ring.enlarged(-1.5 * pixel, -1.5 * pixel)
    top.shapes(used_layer).insert(pya.Region(ring.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu)))
used_labels = []
for group, members in used_groups.items():
    points = [centre_of(name) for name in members]
    x = sum(point[0] for point in points) / len(points)
    y = max(point[1] for point in points) + 4 * pixel
    used_labels.append((f"{group}: {len(members)} in use", x, top_edge + 12 * pixel))
    top.shapes(used_layer).insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(x, top_edge + 6 * pixel)], pixel))
height = round(width * area.height() / area.width())


def label(text, x, y, halign=pya.HAlign.HAlignCenter):
    shape = pya.DText(text, pya.DTrans(x, y))
    shape.halign = halign
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


for text, x, y in used_labels:
    label(text, x, y)


# Draw the die and the pins, each pin as a tick out of its edge
top.shapes(die_layer).insert(pya.DBox(left, bottom, right, top_edge))
tick = 4 * pixel
half = 0.15
groups = {}
for name, (x, y) in pins.items():
    if x <= left + 0.5:
        edge, tick_box = "west", pya.DBox(x - tick, y - half, x, y + half)
    elif x >= right - 0.5:
        edge, tick_box = "east", pya.DBox(x, y - half, x + tick, y + half)
    elif y <= bottom + 0.5:
        edge, tick_box = "south", pya.DBox(x - half, y - tick, x + half, y)
    else:
        edge, tick_box = "north", pya.DBox(x - half, y, x + half, y + tick)
    top.shapes(pin_layer).insert(tick_box)
    group = name if "_" not in name or name == "rst_n" else name.split("_")[0] + "_*"
    groups.setdefault((edge, group), []).append((x, y))

# Label the pin groups outside their edges
# The east groups share one stretch of the edge, so their names are stacked over its middle, from north to south
east = []
for (edge, group), points in sorted(groups.items()):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    if edge == "north":
        label(group, x, top_edge + 12 * pixel)
    elif edge == "south":
        label(group, x, bottom - 12 * pixel)
    elif edge == "west":
        label(group, left - 6 * pixel, y, pya.HAlign.HAlignRight)
    else:
        east.append((y, group, min(p[1] for p in points), max(p[1] for p in points)))
middle = (min(entry[2] for entry in east) + max(entry[3] for entry in east)) / 2
for row, (_, group, _, _) in enumerate(sorted(east, reverse=True)):
    label(group, right + 6 * pixel, middle + (len(east) / 2 - row - 0.5) * 12 * pixel, pya.HAlign.HAlignLeft)

# Draw the legend below the die, the units in one row and the memories in the next
rows = [list(unit_colors), ["memory", f"{halo:g} um halo"]]
overlays = (["clock trunk"] if tree_cells else []) + (["spare cells"] if spares else []) + (["spares in use"] if used else [])
if overlays:
    rows.append(overlays)
size = 8 * pixel
for row, entries in enumerate(rows):
    y = bottom - (30 + 16 * row) * pixel
    for column, entry in enumerate(entries):
        x = area.left + (6 + column * (80 if row < 2 else 110)) * pixel
        swatch = pya.DBox(x, y - size / 2, x + size, y + size / 2)
        if entry in unit_layers:
            top.shapes(unit_layers[entry]).insert(swatch)
        elif entry == "memory":
            top.shapes(memory_layer).insert(swatch)
        elif entry == "clock trunk":
            top.shapes(tree_layer).insert(swatch)
        elif entry == "spare cells":
            top.shapes(spare_layer).insert(swatch)
        elif entry == "spares in use":
            inner = swatch.enlarged(-1.5 * pixel, -1.5 * pixel)
            top.shapes(used_layer).insert(pya.Region(swatch.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu)))
        else:
            inner = swatch.enlarged(-2 * pixel, -2 * pixel)
            top.shapes(halo_layer).insert(pya.Region(swatch.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu)))
        label(entry, x + size + 4 * pixel, y, pya.HAlign.HAlignLeft)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame=None, pattern=0, frame_width=0):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


for unit, color in unit_colors.items():
    show(unit_layers[unit], color)
show(halo_layer, 0x9A9A9A)
show(memory_layer, 0x404040)
show(pin_layer, 0xFFFFFF)
show(spare_layer, 0xFF2020)
show(tree_layer, 0xFFFFFF)
if used:
    show(used_layer, 0x00FFFF)
show(die_layer, 0x000000, 0xB4B4B4, 1, 1)
show(text_layer, 0xFFFFFF)

view.save_image_with_options(out_file, width, height, 0, 0, 0, area, False)
print(f"picture: wrote {out_file}, {width} x {height} pixels")
