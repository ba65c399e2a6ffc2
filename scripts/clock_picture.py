"""Layout picture of the clock trees from the geometry that scripts/clock_picture.tcl writes.

Run as: $PYTHON_EXE scripts/clock_picture.py GEOMETRY IMAGE [--colour level|kind]
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"clock picture: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("geometry")
parser.add_argument("image")
parser.add_argument("--colour", choices=["level", "kind"])
arguments = parser.parse_args()

# Geometry
rows, macros, cells, edges, registers, sram_pins = [], [], [], [], [], []
die = None
ports = {}
try:
    lines = open(arguments.geometry).read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.geometry}: {error.strerror}")
for number, line in enumerate(lines, 1):
    fields = line.split()
    try:
        record = fields[0]
        if record == "DIE":
            die = [float(v) for v in fields[1:5]]
        elif record == "ROW":
            rows.append([float(v) for v in fields[1:5]])
        elif record == "MACRO":
            macros.append([float(v) for v in fields[1:5]])
        elif record == "PORT":
            ports[fields[1]] = (float(fields[2]), float(fields[3]))
        elif record == "CELL":
            tree, kind, level, branch, x, y, master, name, parent = fields[1:10]
            cells.append((tree, kind, int(level), branch, float(x), float(y), name))
        elif record == "EDGE":
            tree, level, branch, x0, y0, x1, y1, driver = fields[1:9]
            edges.append((tree, int(level), branch, float(x0), float(y0), float(x1), float(y1), driver))
        elif record == "REG":
            registers.append((fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
        elif record == "SRAM":
            sram_pins.append((fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
        else:
            raise ValueError
    except (IndexError, ValueError):
        fail(f"{arguments.geometry}:{number}: cannot parse '{line}'")
if die is None or "clk" not in ports or not any(edge[0] == "clk" for edge in edges):
    fail(f"{arguments.geometry} holds no die area or no clk tree")

# Kinds of the release 1.1 tree, in drawing order, with their colours
KINDS = [
    ("leaves", 0xf0c030, r"clk_tree_leaf_"),
    ("middles", 0xe05010, r"clk_tree_mid_"),
    ("gate buffers", 0x9060e0, r"clk_tree_gatebuf_"),
    ("gates and stand-ins", 0x20a020, r"clk_tree_stand_in_|.*_clone_\d+$"),
    ("top and repeaters", 0x00a0c0, r"clk_tree_(top|repeat)_"),
    ("trunk", 0x102090, r"clk_tree_trunk_|clock_root_delay_"),
    ("other", 0x808080, None),
]


def kind_of(name, cell_kind):
    if name == "port":
        return "trunk"
    if cell_kind == "gate":
        return "gates and stand-ins"
    for kind, _, pattern in KINDS[:-1]:
        if re.match(pattern, name):
            return kind
    return "other"


# Lines take the colour of their load's level, or of their driver's kind. Without --colour, a
# tree with the cell names of release 1.1 is drawn by kind, since its sixteen levels hide the
# top of the tree under the leaves, and any other tree by level.
clk_cells = [cell for cell in cells if cell[0] == "clk"]
colour_by = arguments.colour
if colour_by is None:
    colour_by = "kind" if any(cell[6].startswith("clk_tree_") for cell in clk_cells) else "level"
cell_kinds = {cell[6]: kind_of(cell[6], cell[1]) for cell in clk_cells if cell[3] == "R"}
top_level = max(edge[1] for edge in edges if edge[0] == "clk")


def level_colour(level):
    # blue at the root through green and yellow to red at the leaves
    t = level / top_level if top_level else 1.0
    stops = [(0.0, (40, 60, 220)), (0.33, (0, 170, 190)), (0.55, (40, 170, 40)),
             (0.78, (230, 170, 0)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            red, green, blue = (int(a + f * (b - a)) for a, b in zip(c0, c1))
            return (red << 16) | (green << 8) | blue
    return 0xdc1e1e


# Layers
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
ROWS, DIE, MACRO, REGISTER, GATE, SRAM, CONFIG, LEGEND = range(1, 9)
COLOURED = 100
if colour_by == "level":
    groups = [(f"level {level}", level_colour(level)) for level in range(top_level + 1)]
else:
    groups = [(kind, colour) for kind, colour, _ in KINDS]
group_index = {name: i for i, (name, _) in enumerate(groups)}


def layer(number):
    return layout.layer(number, 0)


def square(x, y, half):
    return db.DBox(x - half, y - half, x + half, y + half)


def line(x0, y0, x1, y1, width):
    return db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width)


# Outline, rows and SRAMs
region = db.Region()
for row in rows:
    region.insert(db.Box(*[round(v * 1000) for v in row]))
region.merge()
top.shapes(layer(ROWS)).insert(region)
corners = [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3]), (die[0], die[1])]
top.shapes(layer(DIE)).insert(db.DPath([db.DPoint(x, y) for x, y in corners], 3.0))
for macro in macros:
    top.shapes(layer(MACRO)).insert(db.DBox(*macro))

# Trees
for tree, level, x, y in registers:
    top.shapes(layer(REGISTER)).insert(square(x, y, 1.5))
for tree, level, branch, x0, y0, x1, y1, driver in edges:
    if tree != "clk":
        target = CONFIG
    elif branch == "S":
        target = SRAM
    elif colour_by == "level":
        target = COLOURED + level
    else:
        target = COLOURED + group_index[cell_kinds.get(driver, "trunk")]
    top.shapes(layer(target)).insert(line(x0, y0, x1, y1, 1.2 if branch == "S" else 2.0))
for tree, kind, level, branch, x, y, name in cells:
    if kind == "gate":
        top.shapes(layer(GATE)).insert(square(x, y, 14))
    if tree != "clk":
        target = CONFIG
    elif branch == "S":
        target = SRAM
    elif colour_by == "level":
        target = COLOURED + level
    else:
        target = COLOURED + group_index[cell_kinds[name]]
    top.shapes(layer(target)).insert(square(x, y, 5.0 if branch == "R" else 4.0))

# Legend in the notch
legend_x, legend_y, step = die[2] - 620, die[3] - 40, 26
per_column = 14
entries = [(COLOURED + i, name) for i, (name, _) in enumerate(groups)]
if colour_by == "kind":
    entries = [entry for entry in entries if entry[1] != "other" or "other" in cell_kinds.values()][::-1]
entries += [(SRAM, "SRAM branch"), (CONFIG, "cfg_clk tree"), (GATE, "clock gate")]
for i, (target, name) in enumerate(entries):
    x = legend_x + (i // per_column) * 300
    y = legend_y - (i % per_column) * step
    top.shapes(layer(target)).insert(db.DBox(x, y - 16, x + 40, y + (12 if target == GATE else 0)))
    top.shapes(layer(LEGEND)).insert(db.DText(name, db.DTrans(x + 55, y - 16)))
if colour_by == "level":
    caption = "clk tree: lines from each driver to its loads, coloured by the load's level (stages from the clk pin)"
else:
    caption = "clk tree: lines from each driver to its loads, coloured by the driver's kind"
top.shapes(layer(LEGEND)).insert(db.DText(caption, db.DTrans(die[0] + 20, die[1] - 60)))

# Image
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "18")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("no-stipple", "false")


def show(number, fill, frame=None, stipple=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
show(ROWS, 0xeeeeee)
show(MACRO, 0x9fb4cc, 0x5a7391)
show(REGISTER, 0xbbbbbb)
show(SRAM, 0xc000c0)
for i, (_, colour) in enumerate(groups):
    show(COLOURED + i, colour)
show(CONFIG, 0x8c564b)
show(GATE, 0x000000, stipple=1, width=2)
show(DIE, 0x000000)
show(LEGEND, 0x000000)
view.max_hier()
frame = db.DBox(die[0] - 20, die[1] - 90, die[2] + 20, die[3] + 20)
view.zoom_box(frame)
view.save_image_with_options(arguments.image, 1800, 950, 0, 1, 0, frame, False)
print(f"clock picture: wrote {arguments.image}: {len(clk_cells)} clk cells by {colour_by}, "
      f"levels 0 to {top_level}, {len(cells) - len(clk_cells)} cfg_clk cells")
if colour_by == "kind":
    for name, _ in groups:
        count = sum(1 for kind in cell_kinds.values() if kind == name)
        print(f"clock picture: {count} cells of kind {name}")
