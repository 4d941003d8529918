# ============================================================================
# layout_picture.py
# Floorplan PNG with cells coloured by unit
# ============================================================================

import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="table from flow/pnr/layout_cells.tcl")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=960)
parser.add_argument("--strip", type=float, default=0.0, help="east strip to outline, share of die width")
parser.add_argument("--min-cells", type=int, default=20)
args = parser.parse_args()

# ============================================================================
# Cell table
# ============================================================================

die = None
macros = []
cells = []
with open(args.cells) as table:
    for line in table:
        words = line.split()
        box = db.DBox(*(float(value) for value in words[-4:]))
        if words[0] == "die":
            design, die = words[1], box
        elif words[0] == "macro":
            macros.append((words[1], words[2], box))
        else:
            cells.append((words[1], box))
if die is None or not cells:
    sys.exit(f"layout_picture: no die or no cells in {args.cells}")

# A name's first level is its unit. Escaped slashes belong to flat names,
# such as clock buffers named after their net, which stay with the top.
def unit_of(name):
    levels = re.split(r"(?<!\\)/", name)
    return levels[0] if len(levels) > 1 else None

count = {}
for name, box in cells:
    unit = unit_of(name)
    count[unit] = count.get(unit, 0) + 1
units = sorted(unit for unit in count if unit is not None and count[unit] >= args.min_cells)
others = len(cells) - sum(count[unit] for unit in units)

palette = ["#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#59a14f", "#edc948",
           "#b07aa1", "#ff9da7", "#9c755f", "#17becf", "#bcbd22", "#8c564b"]
if len(units) > len(palette):
    sys.exit(f"layout_picture: {len(units)} units, only {len(palette)} colours")

# ============================================================================
# Sizes
# ============================================================================

# Text and margins scale with the expected pixel, so labels keep about the
# same height in pixels at any die size. A wide die takes its legend below.
wide = die.width() > 1.5 * die.height()
pixel = die.width() * (1.06 if wide else 1.34) / args.width
text_height = 13 * pixel
margin = 2 * text_height

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {}

def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])

# Texts are drawn by the view in its sans stroke font, which advances about
# 0.85 of the text size per character.
def text(string, x, y, size=text_height, rotate=False, centre=False):
    label = db.DText(string, db.DTrans(1 if rotate else 0, False, db.DVector(x, y)), size, -1)
    label.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes("ink").insert(label)

def text_width(string, size=text_height):
    return 0.85 * size * len(string)

# ============================================================================
# Die, cells and macros
# ============================================================================

shapes("die").insert(die)
for name, box in cells:
    unit = unit_of(name)
    shapes(unit if unit in units else "other").insert(box)

# Labels are the macro's own name without the wrapper's u_macro, and its
# master. Tall, narrow macros take their label along the long side.
for name, master, box in macros:
    shapes("lane" if master == "spmv_lane" else "sram").insert(box)
    label = re.sub(r"/u_macro$", "", name)
    lines = [label, master]
    rotate = box.height() > 1.5 * box.width()
    room = (box.height() if rotate else box.width()) * 0.9
    across = (box.width() if rotate else box.height()) * 0.9
    size = min(text_height, room / text_width(max(lines, key=len), 1), across / (1.6 * len(lines)))
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * size * 1.6
        if rotate:
            text(line, box.center().x + offset, box.center().y, size, rotate=True, centre=True)
        else:
            text(line, box.center().x, box.center().y - offset, size, centre=True)

if args.strip > 0:
    shapes("strip").insert(db.DBox(die.right - args.strip * die.width(), die.bottom, die.right, die.top))

# ============================================================================
# Scale bar and legend
# ============================================================================

span = die.width() / 6
bar = max(step for step in (m * 10 ** e for e in range(-1, 4) for m in (1, 2, 5)) if step <= span)
bar_y = die.bottom - margin
shapes("ink").insert(db.DBox(die.left, bar_y - text_height * 0.3, die.left + bar, bar_y))
shapes("ink").insert(db.DBox(die.left, bar_y - text_height * 0.6, die.left + text_height * 0.15, bar_y + text_height * 0.3))
shapes("ink").insert(db.DBox(die.left + bar - text_height * 0.15, bar_y - text_height * 0.6, die.left + bar, bar_y + text_height * 0.3))
text(f"{bar:g} um", die.left + bar + text_height * 0.6, bar_y - text_height * 0.15)

entries = [(unit, f"{unit} {count[unit]}") for unit in units]
entries.append(("other", f"ports, clock tree, small units {others}"))
entries.append(("sram", "SRAM macro"))
if any(master == "spmv_lane" for name, master, box in macros):
    entries.append(("lane", "spmv_lane partition"))
if args.strip > 0:
    entries.append(("strip", "revision B strip"))

row = text_height * 1.7
label_x = text_height * 2.3
column_width = label_x + max(text_width(label) for layer, label in entries) + 2 * text_height
if wide:
    columns = max(1, int(die.width() // column_width))
    legend_x, legend_y = die.left, bar_y - 2 * row
else:
    columns = 1
    legend_x, legend_y = die.right + margin, die.top - text_height
rows = math.ceil(len(entries) / columns)

text(design, legend_x, legend_y, text_height * 1.25)
for index, (layer, label) in enumerate(entries):
    x = legend_x + index // rows * column_width
    y = legend_y - (index % rows + 1.5) * row
    shapes(layer).insert(db.DBox(x, y - text_height / 2, x + text_height * 1.6, y + text_height / 2))
    text(label, x + label_x, y)
legend_right = legend_x + math.ceil(len(entries) / rows) * column_width - 2 * text_height
legend_bottom = legend_y - (rows + 1) * row

# ============================================================================
# View and image
# ============================================================================

colours = {unit: palette[index] for index, unit in enumerate(units)}
colours.update({"other": "#a8a8a8", "ink": "#1a1a1a"})
style = {
    "die":   dict(fill="#ffffff", frame="#1a1a1a", dither=1, width=1),
    "lane":  dict(fill="#dbe4ee", frame="#1f3b57", dither=0, width=2),
    "sram":  dict(fill="#e9dfc6", frame="#5a4320", dither=0, width=2),
    "strip": dict(fill="#ffffff", frame="#1a1a1a", dither=1, width=2, line=2),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#1a1a1a")
view.set_config("apply-text-trans", "true")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Later layers are painted over earlier ones.
order = ["die", "lane", "sram"] + units + ["other", "strip", "ink"]
for name in order:
    if name not in layers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    look = style[name] if name in style else dict(fill=colours[name], frame=colours[name], dither=0, width=0)
    node.fill_color = int(look["fill"][1:], 16)
    node.frame_color = int(look["frame"][1:], 16)
    node.dither_pattern = look["dither"]
    node.width = look["width"]
    if "line" in look:
        node.line_style = look["line"]
    view.insert_layer(view.end_layers(), node)

# Texts have no extent in the layout, so the frame is set from the legend.
frame = db.DBox(die.left, min(bar_y - text_height, legend_bottom), max(die.right, legend_right), die.top)
frame = frame.enlarged(margin, margin)
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, frame, False)
print(f"layout_picture: {args.png} {args.width} x {height}, {len(cells)} cells, {len(units)} units")
