import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:3]

# units in data-flow order
UNIT_COLOURS = {
    "u_input": 0x1F77B4,
    "u_replay": 0x17BECF,
    "u_hyp_rotator": 0x9467BD,
    "u_correlator": 0xFF7F0E,
    "u_frame_sync": 0x8C564B,
    "u_header_collect": 0xE377C2,
    "u_slice_decoder": 0x2CA02C,
    "u_context": 0xBCBD22,
    "u_loops": 0xD62728,
    "u_carrier": 0xFFD92F,
    "u_egress": 0x393B79,
    "u_apb_regs": 0x00A087,
}
OTHER_COLOUR = 0xC4C4C4
SYNTHESIS_NAME = re.compile(r"_[0-9]+_+")

PIN_GROUPS = [
    (re.compile(r"s_axis_.*"), "s_axis"),
    (re.compile(r"m_axis_.*"), "m_axis"),
    (re.compile(r"apb_.*|pclk|presetn"), "apb"),
    (re.compile(r"clk|rst_n"), "clk, rst_n"),
    (re.compile(r"test_mode|scan_.*"), "scan"),
]
PIN_GAP = 50.0

# picture in pixels
WIDTH = 1200
TOP = 40
LEGEND_HEIGHT = 135
LEGEND_COLUMNS = 4
TICK = 9
CELL_GROWTH = 0.5

# KLayout's bitmap font stays legible at this size, where its vector fonts are drawn one pixel thin.
# It ignores the text size, so its pitch at this resolution is measured and set here.
FONT_RESOLUTION = 0.4
CHARACTER_WIDTH = 11.6


def unit_of_name(name):
    prefix = name.split(".")[0]
    if prefix in UNIT_COLOURS:
        return prefix
    if SYNTHESIS_NAME.fullmatch(name):
        return None
    return "other"


def pin_group(name):
    base = name.split("[")[0].replace("\\", "")
    for pattern, group in PIN_GROUPS:
        if pattern.fullmatch(base):
            return group
    return base


# read the shapes
cells = []
macros = []
regions = []
pins = []
nets = []
for line in open(shapes_file):
    fields = line.split()
    kind = fields[0]
    if kind == "design":
        design, stage = fields[1:3]
    elif kind == "die":
        die = [float(value) for value in fields[1:5]]
    elif kind == "core":
        core = [float(value) for value in fields[1:5]]
    elif kind == "macro":
        macros.append((fields[1], [float(value) for value in fields[4:8]]))
    elif kind == "cell":
        cells.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
    elif kind == "region":
        regions.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
    elif kind == "pin":
        pins.append((fields[1], [float(value) for value in fields[2:6]]))
    elif kind == "net":
        nets.append((fields[1], fields[2:]))

# unit of every cell
unit = {}
pending = set()
for name, master_type, _ in cells:
    if master_type != "CORE":
        unit[name] = "other"
    else:
        unit[name] = unit_of_name(name)
        if unit[name] is None:
            pending.add(name)

net_unit = []
cell_nets = defaultdict(list)
for index, (net_name, members) in enumerate(nets):
    prefix = net_name.split(".")[0]
    net_unit.append(prefix if prefix in UNIT_COLOURS else None)
    for member in members:
        if member in pending:
            cell_nets[member].append(index)

# A cell named by synthesis takes the unit most common among the named cells and nets it connects to.
# The rounds repeat while any cell is assigned, so chains of such cells are labelled from their named ends.
while pending:
    assigned = {}
    for name in pending:
        votes = Counter()
        for index in cell_nets[name]:
            if net_unit[index]:
                votes[net_unit[index]] += 1
            for member in nets[index][1]:
                if unit.get(member) in UNIT_COLOURS:
                    votes[unit[member]] += 1
        if votes:
            assigned[name] = votes.most_common(1)[0][0]
    if not assigned:
        break
    unit.update(assigned)
    pending -= set(assigned)
for name in pending:
    unit[name] = "other"

counts = Counter(unit[name] for name, _, _ in cells)
print(f"{len(cells)} cells: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))

# pin runs on each edge, each labelled with its groups, largest first
edge_pins = defaultdict(list)
for name, box in pins:
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    edge_pins[edge].append((y if edge in ("west", "east") else x, name))

pin_runs = []
for edge, placed in edge_pins.items():
    placed.sort()
    runs = [[placed[0]]]
    for position, name in placed[1:]:
        if position - runs[-1][-1][0] > PIN_GAP:
            runs.append([])
        runs[-1].append((position, name))
    for run in runs:
        groups = Counter(pin_group(name) for _, name in run)
        label = ", ".join(group for group, _ in groups.most_common())
        pin_runs.append((edge, [position for position, _ in run], label))


def label_margin(edge):
    longest = max([len(label) for side, _, label in pin_runs if side == edge], default=0)
    return round(longest * CHARACTER_WIDTH + TICK + 16)


# the die fills the width left by the west and east pin labels
left_margin = label_margin("west")
right_margin = label_margin("east")
scale = (WIDTH - left_margin - right_margin) / (die[2] - die[0])
height = round(TOP + (die[3] - die[1]) * scale + LEGEND_HEIGHT)
origin_x = left_margin - die[0] * scale
origin_y = LEGEND_HEIGHT - die[1] * scale

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell(design)
properties = []


def to_picture(box, grow=0.0):
    return db.DBox(origin_x + box[0] * scale - grow, origin_y + box[1] * scale - grow,
                   origin_x + box[2] * scale + grow, origin_y + box[3] * scale + grow)


def add_layer(number, fill, frame=None, stipple=0, width=1, line_style=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = stipple
    node.width = width
    node.line_style = line_style
    properties.append(node)
    return top.shapes(layout.layer(number, 0))


def add_text(text, x, y, align="left", backing=False):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[align]
    label.valign = db.VAlign.VAlignCenter
    text_layer.insert(label)
    if backing:
        width = CHARACTER_WIDTH * len(text)
        start = {"left": x, "centre": x - width / 2, "right": x - width}[align]
        backing_layer.insert(db.DBox(start - 3, y - 10, start + width + 3, y + 10))


# layers, drawn later in the list on top
other_layer = add_layer(20, OTHER_COLOUR)
unit_layers = {name: add_layer(number + 1, colour) for number, (name, colour) in enumerate(UNIT_COLOURS.items())}
macro_layer = add_layer(21, 0xDDE3EA, 0x2F3B4C, width=2)
core_layer = add_layer(22, 0x808080, stipple=1)
die_layer = add_layer(23, 0x000000, stipple=1, width=2)
fence_layer = add_layer(24, 0x000000, stipple=1, width=3, line_style=2)
pin_layer = add_layer(25, 0x000000)
backing_layer = add_layer(26, 0xFFFFFF)
# a text layer of zero width, or KLayout marks every text origin with a dot
text_layer = add_layer(27, 0x000000, width=0)

# standard cells
for name, _, box in cells:
    unit_layers.get(unit[name], other_layer).insert(to_picture(box, CELL_GROWTH))

# outlines
die_box = to_picture(die)
die_layer.insert(die_box)
core_layer.insert(to_picture(core))

# macros, labelled by instance
for name, box in macros:
    macro_box = to_picture(box)
    macro_layer.insert(macro_box)
    add_text(name.removesuffix(".u_macro"), macro_box.center().x, macro_box.center().y, "centre")

# fences
for name, region_type, box in regions:
    fence_box = to_picture(box)
    fence_layer.insert(fence_box)
    kind = "fence" if region_type in ("EXCLUSIVE", "INCLUSIVE") else "region"
    add_text(f"{name} {kind}", fence_box.left, fence_box.top + 14, backing=True)

# pins as ticks on the die edge
for edge, positions, label in pin_runs:
    for position in positions:
        if edge == "west":
            y = origin_y + position * scale
            pin_layer.insert(db.DBox(die_box.left - TICK, y - 0.75, die_box.left, y + 0.75))
        elif edge == "east":
            y = origin_y + position * scale
            pin_layer.insert(db.DBox(die_box.right, y - 0.75, die_box.right + TICK, y + 0.75))
        elif edge == "south":
            x = origin_x + position * scale
            pin_layer.insert(db.DBox(x - 0.75, die_box.bottom - TICK, x + 0.75, die_box.bottom))
        else:
            x = origin_x + position * scale
            pin_layer.insert(db.DBox(x - 0.75, die_box.top, x + 0.75, die_box.top + TICK))
    middle = (positions[0] + positions[-1]) / 2
    if edge == "west":
        add_text(label, die_box.left - TICK - 6, origin_y + middle * scale, "right")
    elif edge == "east":
        add_text(label, die_box.right + TICK + 6, origin_y + middle * scale)
    elif edge == "south":
        add_text(label, origin_x + middle * scale, die_box.bottom - TICK - 12, "centre")
    else:
        add_text(label, origin_x + middle * scale, die_box.top + TICK + 12, "centre")

# legend
column_width = (WIDTH - 2 * left_margin) / LEGEND_COLUMNS
for number, name in enumerate(list(UNIT_COLOURS) + ["other"]):
    x = left_margin + (number % LEGEND_COLUMNS) * column_width
    y = LEGEND_HEIGHT - 50 - (number // LEGEND_COLUMNS) * 22
    unit_layers.get(name, other_layer).insert(db.DBox(x, y - 7, x + 14, y + 7))
    add_text("clock tree, repair, other" if name == "other" else name, x + 22, y)
die_size = f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"
add_text(f"{design}, {stage}, die {die_size}", left_margin, height - 20)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.show_layout(layout, True)
view.clear_layers()
for node in properties:
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# the old picture is removed first, so that a render that writes nothing fails here
if os.path.exists(png_file):
    os.remove(png_file)
view.save_image_with_options(png_file, WIDTH, height, 2, 2, FONT_RESOLUTION, db.DBox(0, 0, WIDTH, height), False)
if not os.path.isfile(png_file):
    sys.exit(f"{png_file} was not written")
print(f"{png_file}: {WIDTH} x {height}, {os.path.getsize(png_file) // 1024} kB")
