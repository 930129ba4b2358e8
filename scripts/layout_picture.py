"""Draws a dump of layout_dump.tcl into a PNG with KLayout's view: standard cells coloured by unit, SRAM
macros by role, pins and the clk tree.

usage: layout_picture.py DUMP PNG [WIDTH]
"""

import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

dump_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# units in the order of the data flow
UNITS = {
    "u_ingest": 0xe8837e,
    "u_corr": 0xf2b25c,
    "u_chest": 0xe6d36a,
    "u_rr": 0x9fd28a,
    "u_dec": 0x8db8e0,
    "u_crc": 0x5fc4b8,
    "u_resolver": 0xb59ad8,
    "u_ctrl": 0xe3a1c8,
    "u_ring": 0xb8977a,
    "other": 0xd4d4d4,
}

MACRO_ROLES = {
    "u_tone_b0_dmrs.u_macro": "tone bank 0|DMRS",
    "u_tone_b0_data0.u_macro": "tone bank 0|data 0",
    "u_tone_b0_data1.u_macro": "tone bank 0|data 1",
    "u_tone_b1_dmrs.u_macro": "tone bank 1|DMRS",
    "u_tone_b1_data0.u_macro": "tone bank 1|data 0",
    "u_tone_b1_data1.u_macro": "tone bank 1|data 1",
    "u_llr0.u_macro": "LLR|0",
    "u_llr1.u_macro": "LLR|1",
    "u_dec.u_llr_a.u_macro": "path|LLR A",
    "u_dec.u_llr_b.u_macro": "path|LLR B",
    "u_dec.u_psum.u_macro": "partial|sums",
}

# pins are labelled by interface, from the name before the first underscore
PIN_GROUPS = {"tone": "tone in", "res": "result out", "ring": "ring", "clk": "clk"}

# read the dump
die = core = None
macros, cells, nets, pins = [], [], [], []
tree = {}
for line in open(dump_path):
    kind, *fields = line.split()
    if kind == "net":
        nets.append([int(field) for field in fields])
    elif kind == "tree":
        name, x, y, parent = fields
        tree[name] = (int(x), int(y), parent)
    else:
        box = db.Box(*map(int, fields[:4]))
        name = fields[4] if len(fields) > 4 else ""
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "macro":
            macros.append((box, name))
        elif kind == "cell":
            cells.append((box, name))
        elif kind == "pin":
            pins.append((box, name))

# units
# only registers and a few named cells carry their unit in the name, the synthesized logic is flat.
# every other cell takes the unit that most of its net neighbours have, spreading out from the named
# cells one net hop at a time, so that logic between two units goes to the nearer one.
def named_unit(name):
    match = re.match(r"u_[^./\\]+", name)
    if not match:
        return None
    return match.group(0) if match.group(0) in UNITS else "other"

order = {unit: index for index, unit in enumerate(UNITS)}
labels = [named_unit(name) for _, name in cells]
cell_nets = [[] for _ in cells]
for index, members in enumerate(nets):
    for member in members:
        cell_nets[member].append(index)

frontier = [index for index, label in enumerate(labels) if label]
while frontier:
    candidates = sorted({other for index in frontier for net in cell_nets[index] for other in nets[net]
                         if labels[other] is None})
    found = {}
    for candidate in candidates:
        votes = defaultdict(int)
        for net in cell_nets[candidate]:
            for other in nets[net]:
                if labels[other] is not None:
                    votes[labels[other]] += 1
        found[candidate] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
    for candidate, unit in found.items():
        labels[candidate] = unit
    frontier = candidates
labels = [label or "other" for label in labels]

# scale
# a pixel in database units, with a margin for the pin labels
pixel = die.width() / (width - 36)
margin = 18 * pixel

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
styles = []


def layer(color, frame=None, frame_width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((color, color if frame is None else frame, frame_width))
    return top.shapes(index)


def box_at(x, y, half):
    return db.Box(round(x - half), round(y - half), round(x + half), round(y + half))


def outline(box, line):
    corners = [(box.left, box.bottom), (box.right, box.bottom), (box.right, box.top), (box.left, box.top)]
    return db.Path([db.Point(x, y) for x, y in corners + corners[:1]], round(line))


# labels are text objects in the view's sans font, with widths of its glyphs measured in units of the
# text size
def text_width(string, size):
    widths = [1.4 if character in "mw" else 0.45 if character in "ijl" else 0.65 if character in "frt" else
              0.95 if character.isupper() or character.isdigit() else 0.8 for character in string]
    return size * sum(widths)


def text(shapes, string, x, y, size, align="centre", vertical=False):
    """Writes string with its middle at y, aligned at x; vertical text reads upwards."""
    label = db.Text(string, db.Trans(db.Trans.R90 if vertical else db.Trans.R0, db.Vector(round(x), round(y))))
    label.size = round(size)
    label.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
    label.valign = db.Text.VAlignCenter
    shapes.insert(label)


# layers, bottom first
unit_shapes = {unit: layer(color) for unit, color in UNITS.items()}
outline_shapes = layer(0x000000)
macro_shapes = layer(0x4a4a4a, 0x000000)
pin_shapes = layer(0x000000)
leaf_shapes = layer(0x202020)
halo_shapes = layer(0xffffff)
trunk_shapes = layer(0xd11d1d)
tap_shapes = layer(0xd11d1d, 0xffffff)
# the view marks a text's origin with its frame, so text layers have none
macro_text = layer(0xffffff, frame_width=0)
label_text = layer(0x000000, frame_width=0)

# units
# each bin eight rows square takes the unit with the most cell area in it: the cells themselves give a
# speckle of gaps at this scale that hides the regions
bin_size = 2160
areas = defaultdict(lambda: defaultdict(int))
for (box, _), unit in zip(cells, labels):
    centre = box.center()
    areas[(centre.x - core.left) // bin_size, (centre.y - core.bottom) // bin_size][unit] += box.area()
regions = defaultdict(db.Region)
for (column, row), share in sorted(areas.items()):
    unit = min(share, key=lambda unit: (-share[unit], order[unit]))
    left, bottom = core.left + column * bin_size, core.bottom + row * bin_size
    regions[unit].insert(db.Box(left, bottom, left + bin_size, bottom + bin_size))
for unit in sorted(regions, key=order.get):
    unit_shapes[unit].insert(regions[unit].merged())

outline_shapes.insert(outline(die, 1.2 * pixel))
outline_shapes.insert(outline(core, 0.6 * pixel))

# macros by role
# a label runs upwards where that lets it be a third larger, as on the tall tone buffers
for box, name in macros:
    macro_shapes.insert(box)
    lines = MACRO_ROLES.get(name, re.sub(r"\.u_macro$", "", name)).split("|")
    longest = max(text_width(line, 1) for line in lines)

    def fit(across, along):
        return min(13 * pixel, (along - 12 * pixel) / longest, (across - 6 * pixel) / (1.5 * len(lines)))

    vertical = fit(box.width(), box.height()) > 1.3 * fit(box.height(), box.width())
    size = fit(box.width(), box.height()) if vertical else fit(box.height(), box.width())
    for number, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - number) * 1.4 * size
        x, y = (box.center().x - offset, box.center().y) if vertical else (box.center().x, box.center().y + offset)
        text(macro_text, line, x, y, size, vertical=vertical)

# pins as ticks on the die edge, with a label for each interface
tick = 4 * pixel
groups = defaultdict(list)
for box, name in pins:
    centre = box.center()
    edge = min([(centre.x - die.left, "left"), (die.right - centre.x, "right"), (centre.y - die.bottom, "bottom"),
                (die.top - centre.y, "top")])[1]
    if edge in ("left", "right"):
        x = die.left if edge == "left" else die.right - tick
        pin_shapes.insert(db.Box(round(x), round(centre.y - pixel / 2), round(x + tick), round(centre.y + pixel / 2)))
    else:
        y = die.bottom if edge == "bottom" else die.top - tick
        pin_shapes.insert(db.Box(round(centre.x - pixel / 2), round(y), round(centre.x + pixel / 2), round(y + tick)))
    group = PIN_GROUPS.get(name.split("_")[0])
    if group:
        groups[group, edge].append(centre)

label_size = 11 * pixel
for (group, edge), points in sorted(groups.items()):
    x = sum(point.x for point in points) / len(points)
    y = sum(point.y for point in points) / len(points)
    if edge == "left":
        text(label_text, group, die.left - margin / 2, y, label_size, vertical=True)
    elif edge == "right":
        text(label_text, group, die.right + margin / 2, y, label_size, vertical=True)
    else:
        text(label_text, group, x, die.top + margin / 2 if edge == "top" else die.bottom - margin / 2, label_size)

# clk tree
# trunk and tap buffers are clktree_clk_pin, clktree_clk_t and its h-tree children t0, t1, t00 and so on,
# with extra tap buffers as _1, _2 beside their tap. each is drawn straight to its driver.
trunk = {name: place for name, place in tree.items() if re.fullmatch(r"clktree_clk_(pin|t[0-3]*(_\d+)?)", name)}
for box, name in pins:
    if name == "clk":
        trunk["port:clk"] = (box.center().x, box.center().y, "none")
parents = {parent for _, _, parent in trunk.values()}


def depth(name):
    count = 0
    while trunk[name][2] in trunk:
        name = trunk[name][2]
        count += 1
    return count


for name in sorted(trunk):
    x, y, parent = trunk[name]
    if parent not in trunk:
        continue
    line = max(1.0, 3.4 - 0.3 * depth(name)) * pixel
    path = [db.Point(x, y), db.Point(trunk[parent][0], trunk[parent][1])]
    halo_shapes.insert(db.Path(path, round(line + 2 * pixel), round(line / 2 + pixel), round(line / 2 + pixel)))
    trunk_shapes.insert(db.Path(path, round(line), round(line / 2), round(line / 2)))

taps = [name for name in sorted(trunk) if name.startswith("clktree_") and name not in parents]
for name in taps:
    tap_shapes.insert(box_at(trunk[name][0], trunk[name][1], 2.5 * pixel))

leaves = [name for name in sorted(tree) if name.startswith("clktree_clk_") and "_leaf" in name]
for name in leaves:
    leaf_shapes.insert(box_at(tree[name][0], tree[name][1], 0.8 * pixel))

# legend under the die: the units on the first row, the symbols on the second
swatch = 10 * pixel
symbols = [(macro_shapes, "SRAM macro")]
if taps:
    symbols += [(trunk_shapes, "clk trunk"), (tap_shapes, "tap buffer")]
if leaves:
    symbols += [(leaf_shapes, "leaf buffer")]
rows = [[(unit_shapes[unit], unit) for unit in UNITS if unit in regions], symbols]
y = die.bottom - margin - swatch / 2
for entries in rows:
    x = die.left
    for shapes, name in entries:
        middle = x + swatch / 2
        if shapes is trunk_shapes:
            shapes.insert(db.Box(round(x), round(y - pixel), round(x + swatch), round(y + pixel)))
        elif shapes is tap_shapes:
            shapes.insert(box_at(middle, y, 2.5 * pixel))
        elif shapes is leaf_shapes:
            shapes.insert(box_at(middle, y, 0.8 * pixel))
        else:
            shapes.insert(box_at(middle, y, swatch / 2))
        text(label_text, name, x + swatch + 4 * pixel, y, label_size, "left")
        x += swatch + 4 * pixel + text_width(name, label_size) + 18 * pixel
    y -= 20 * pixel
y += 20 * pixel

bar = 50000
pin_shapes.insert(db.Box(die.right - bar, round(y - pixel / 2), die.right, round(y + pixel / 2)))
pin_shapes.insert(db.Box(die.right - bar, round(y - 3 * pixel), round(die.right - bar + pixel), round(y + 3 * pixel)))
pin_shapes.insert(db.Box(round(die.right - pixel), round(y - 3 * pixel), die.right, round(y + 3 * pixel)))
text(label_text, "50 um", die.right - bar - 6 * pixel, y, label_size, "right")

# view
# the picture is cut to the die, its margin and the legend. it is drawn 3 times oversampled, with lines
# 4 pixels wide there, so that frames and text strokes come out at about 1.3 pixels
target = db.DBox(die.left - margin, y - 1.5 * swatch, die.right + margin, die.top + margin).transformed(
    db.DCplxTrans(layout.dbu))
height = round(width * target.height() / target.width())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("TOP").cell_index(), index)
for number, (color, frame, frame_width) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = frame
    node.width = frame_width
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(png_path, width, height, 4, 3, 0, target, False)
named = sum(1 for _, name in cells if named_unit(name))
buffers = sum(1 for name in trunk if name.startswith("clktree_"))
print(f"layout_picture: {png_path} {width} x {height}, {len(cells)} cells ({named} named), {len(macros)} macros, "
      f"{buffers} clk trunk and tap buffers, {len(taps)} tap buffers, {len(leaves)} leaf buffers")
