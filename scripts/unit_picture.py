import re

import pya

UNIT_COLORS = {
    "u_kes": 0xff5a5a,
    "u_syndrome": 0xff9f1c,
    "u_chien": 0x3ddc84,
    "u_mask": 0xffd23f,
    "u_eye": 0x4da6ff,
    "u_record": 0xb47cff,
    "u_frame": 0xff7ad9,
    "u_chain": 0x2ee6d6,
    "u_regs": 0xa0e426,
    "u_apb": 0xd2a679,
    "reset_sync": 0x8c8cff,
}
SPARE_COLORS = [0xc0ff9a, 0xff9ab0, 0x9affff, 0xffe0a0]
NO_UNIT_COLOR = 0x5c5c5c
ROW_COLOR = 0x1c1c1c
SRAM_FILL = 0x26303f
SRAM_FRAME = 0x9fb3d1
KEEP_OUT_COLOR = 0xff4040
PIN_COLOR = 0xffffff
TEXT_COLOR = 0xffffff

# IMAGE SIZES IN PIXELS
# The font is a bitmap of fixed size, so the room for labels and the legend is
# set in pixels and the die takes the rest of the width.
SIDE_ROOM = 90
LEGEND_ROOM = 240
EDGE_ROOM = 30
SMALLEST_DIE = 500
PIN_LENGTH = 6
TEXT_HEIGHT = 8
LEGEND_PITCH = 20
SWATCH = 13


def read_shapes(path):
    records = {}
    with open(path) as shapes_file:
        for number, line in enumerate(shapes_file, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in ("design", "die", "row", "cell", "macro", "halo", "blockage", "obstruction", "pin"):
                raise ValueError(f"{path}:{number}: unknown record '{kind}'")
            records.setdefault(kind, []).append(fields[1:])
    for kind in ("design", "die", "cell"):
        if kind not in records:
            raise ValueError(f"{path}: no '{kind}' record")
    return records


def box(fields):
    x1, y1, x2, y2 = (float(value) for value in fields)
    return pya.DBox(x1, y1, x2, y2)


# KLayout sets shapes, png and width from its -rd options.
records = read_shapes(shapes)
die = box(records["die"][0])
design, database = records["design"][0]

image_width = int(width)
die_pixels = image_width - 2 * SIDE_ROOM - LEGEND_ROOM
if die_pixels < SMALLEST_DIE:
    raise ValueError(f"width {image_width} leaves {die_pixels} pixels for the die, fewer than {SMALLEST_DIE}")
pixel = die.width() / die_pixels

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
styles = []


def add_layer(number, fill, frame=None, pattern=0, width=0):
    index = layout.layer(number, 0)
    styles.append((number, fill, fill if frame is None else frame, pattern, width))
    return top.shapes(index)


def add_text(layer, text, x, y, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignCenter, rotation=0):
    label = pya.DText(text, pya.DTrans(rotation, False, x, y))
    label.size = TEXT_HEIGHT * pixel
    label.halign = halign
    label.valign = valign
    layer.insert(label)


# PLACEMENT ROWS
rows = add_layer(1, ROW_COLOR)
for fields in records.get("row", []):
    rows.insert(box(fields))

# CELLS BY UNIT
cells_by_unit = {}
for fields in records["cell"]:
    cells_by_unit.setdefault(fields[0], []).append(box(fields[1:]))
unit_order = [unit for unit in UNIT_COLORS if unit in cells_by_unit]
unit_order += sorted(unit for unit in cells_by_unit if unit not in UNIT_COLORS and unit != "none")
colors = dict(UNIT_COLORS)
for unit, color in zip([unit for unit in unit_order if unit not in colors], SPARE_COLORS * 8):
    colors[unit] = color
colors["none"] = NO_UNIT_COLOR
for number, unit in enumerate(unit_order + ["none"], 10):
    if unit not in cells_by_unit:
        continue
    layer = add_layer(number, colors[unit])
    for cell_box in cells_by_unit[unit]:
        layer.insert(cell_box)

# SRAMS
srams = add_layer(40, SRAM_FILL, SRAM_FRAME, 0, 2)
sram_text = add_layer(41, TEXT_COLOR)
for label, master, orient, *fields in records.get("macro", []):
    sram_box = box(fields)
    srams.insert(sram_box)
    size = re.sub(r"^fakeram\d*_", "", master)
    center = sram_box.center()
    line = 0.8 * TEXT_HEIGHT * pixel
    add_text(sram_text, label, center.x - line, center.y, pya.HAlign.HAlignCenter, rotation=1)
    add_text(sram_text, f"{size} {orient}", center.x + line, center.y, pya.HAlign.HAlignCenter, rotation=1)

# KEEP-OUT
# Placement blockages and macro halos are hatched, routing obstructions outlined
# and labelled with their layers.
placement_keep_out = add_layer(50, KEEP_OUT_COLOR, KEEP_OUT_COLOR, 7, 1)
for fields in records.get("blockage", []) + records.get("halo", []):
    placement_keep_out.insert(box(fields))
routing_keep_out = add_layer(51, KEEP_OUT_COLOR, KEEP_OUT_COLOR, 1, 2)
obstructed_layers = {}
for layer_name, *fields in records.get("obstruction", []):
    obstructed_layers.setdefault(tuple(fields), []).append(layer_name)
keep_out_text = add_layer(52, TEXT_COLOR)
for fields, layer_names in obstructed_layers.items():
    obstruction_box = box(fields)
    routing_keep_out.insert(obstruction_box)
    layer_names.sort()
    span = layer_names[0] if len(layer_names) == 1 else f"{layer_names[0]}-{layer_names[-1]}"
    center = obstruction_box.center()
    add_text(keep_out_text, span, center.x, center.y, pya.HAlign.HAlignCenter)

# PINS
# Every pin is drawn as a tick outside the die, one pixel wide at least. A bus
# prefix is written once for every run of eight or more pins on one edge.
pins = add_layer(60, PIN_COLOR)
pin_text = add_layer(61, PIN_COLOR)
length = PIN_LENGTH * pixel
runs = []
for name, layer_name, *fields in records.get("pin", []):
    center = box(fields).center()
    distances = {
        "west": center.x - die.left,
        "east": die.right - center.x,
        "south": center.y - die.bottom,
        "north": die.top - center.y,
    }
    edge = min(distances, key=distances.get)
    half = pixel / 2
    if edge == "west":
        pins.insert(pya.DBox(die.left - length, center.y - half, die.left, center.y + half))
    elif edge == "east":
        pins.insert(pya.DBox(die.right, center.y - half, die.right + length, center.y + half))
    elif edge == "south":
        pins.insert(pya.DBox(center.x - half, die.bottom - length, center.x + half, die.bottom))
    else:
        pins.insert(pya.DBox(center.x - half, die.top, center.x + half, die.top + length))
    prefix = re.match(r"chain_in|chain_out|[a-z]+", name).group(0)
    runs.append((edge, center.y if edge in ("west", "east") else center.x, prefix))

runs.sort()
groups = []
for edge, position, prefix in runs:
    if groups and groups[-1][:2] == [edge, prefix] and position - groups[-1][3] < 3.0:
        groups[-1][3] = position
        groups[-1][4] += 1
    else:
        groups.append([edge, prefix, position, position, 1])
gap = length + 4 * pixel
for edge, prefix, first, last, count in groups:
    if count < 8:
        continue
    middle = (first + last) / 2
    if edge == "west":
        add_text(pin_text, f"{prefix}_", die.left - gap, middle, pya.HAlign.HAlignRight)
    elif edge == "east":
        add_text(pin_text, f"{prefix}_", die.right + gap, middle)
    elif edge == "south":
        add_text(pin_text, f"{prefix}_", middle, die.bottom - gap, pya.HAlign.HAlignCenter, pya.VAlign.VAlignTop)
    else:
        add_text(pin_text, f"{prefix}_", middle, die.top + gap, pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom)

# DIE
outline = add_layer(70, 0x000000, 0xa0a0a0, 1, 1)
outline.insert(die)

# LEGEND
total = sum(len(cells) for cells in cells_by_unit.values())
entries = []
for unit in unit_order:
    name = "reset synchronizers" if unit == "reset_sync" else unit
    entries.append((name, colors[unit], colors[unit], 0, len(cells_by_unit[unit])))
if "none" in cells_by_unit:
    entries.append(("no unit", NO_UNIT_COLOR, NO_UNIT_COLOR, 0, len(cells_by_unit["none"])))
entries += [
    ("placement rows", ROW_COLOR, NO_UNIT_COLOR, 0, None),
    ("SRAM", SRAM_FILL, SRAM_FRAME, 0, None),
    ("placement keep-out", KEEP_OUT_COLOR, KEEP_OUT_COLOR, 7, None),
    ("routing keep-out", KEEP_OUT_COLOR, KEEP_OUT_COLOR, 1, None),
    ("pin", PIN_COLOR, PIN_COLOR, 0, None),
]
legend_x = die.right + SIDE_ROOM * pixel
pitch = LEGEND_PITCH * pixel
swatch = SWATCH * pixel
legend_text = add_layer(80, TEXT_COLOR)
add_text(legend_text, design, legend_x, die.top - pitch * 0.5)
add_text(legend_text, database, legend_x, die.top - pitch * 1.5)
for number, (name, fill, frame, pattern, count) in enumerate(entries):
    y = die.top - pitch * (number + 3)
    swatch_box = pya.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2)
    add_layer(90 + number, fill, frame, pattern, 1).insert(swatch_box)
    text = name if count is None else f"{name} {count} ({100.0 * count / total:.0f}%)"
    add_text(legend_text, text, legend_x + swatch + 8 * pixel, y)

# IMAGE
legend_bottom = die.top - pitch * (len(entries) + 3)
area = pya.DBox(die.left - SIDE_ROOM * pixel, min(die.bottom, legend_bottom) - EDGE_ROOM * pixel,
                die.right + (SIDE_ROOM + LEGEND_ROOM) * pixel, die.top + EDGE_ROOM * pixel)
image_height = int(round(area.height() / pixel))
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "2"), ("apply-text-trans", "true"), ("no-stipple", "false")):
    view.set_config(key, value)
view.clear_layers()
for number, fill, frame, pattern, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(png, image_width, image_height, 0, 0, 0, area, False)
print(f"drew {total} cells of {len(unit_order)} units, {len(records.get('macro', []))} SRAMs, "
      f"{len(records.get('pin', []))} pins into {png} ({image_width} x {image_height})")
