# ==============================================================================
# picture.py: floorplan picture of the routed layout
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture, def_file = sys.argv[1], sys.argv[2], sys.argv[3]

# Spares that a metal-only release uses, from the stage's list
used_names = set()
if len(sys.argv) > 4:
    with open(sys.argv[4]) as handle:
        used_names = {line.split(",")[0] for line in handle.read().splitlines()[1:] if line}
    if not used_names:
        sys.exit(f"picture: no used spares listed in {sys.argv[4]}")
width = int(os.environ.get("PICTURE_WIDTH", "480"))
platform = os.environ["PLATFORM_DIR"]
bank_master = os.environ["BANK_MASTER"]

# ------------------------------------------------------------------------------
# Source layout
# ------------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
die = top.dbbox()
net_names = {}


def net_of(shape):
    if shape.prop_id not in net_names:
        net_names[shape.prop_id] = dict(layout.properties(shape.prop_id)).get(1) if shape.prop_id else None
    return net_names[shape.prop_id]


def source_shapes(layer, datatype=0):
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    return [] if index is None else list(top.shapes(index).each())


# The bank has no layout in the kit, so its size comes from the LEF
with open(os.path.join(platform, "lef", f"{bank_master}.lef")) as lef:
    bank_size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
bank_outline = db.DBox(0, 0, float(bank_size.group(1)), float(bank_size.group(2)))

# The GDS keeps net names but not net use, so clock nets come from the DEF
clock_nets = set()
with open(def_file) as routed:
    in_nets = False
    for line in routed:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
            if "USE" in words and "CLOCK" in words:
                clock_nets.add(net)

# ------------------------------------------------------------------------------
# Picture shapes
# ------------------------------------------------------------------------------
# The picture is drawn in a cell of its own, on numbered layers that carry
# only what the floorplan needs.
sketch = layout.create_cell("floorplan")
layers = {}


def put(name, item):
    if name not in layers:
        layers[name] = layout.layer(1000 + len(layers), 0, name)
    sketch.shapes(layers[name]).insert(item)


font = db.TextGenerator.default_generator()


def text_length(text, height):
    return font.text(text, layout.dbu, height / font.dheight()).bbox().width() * layout.dbu


def label(text, x, y, height, anchor="centre", angle=0, name="text"):
    glyphs = font.text(text, layout.dbu, height / font.dheight())
    box = glyphs.bbox()
    shift = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor]
    glyphs.move(shift, -box.center().y)
    glyphs.transform(db.ICplxTrans(1.0, angle, False, db.DVector(x, y) * (1 / layout.dbu)))
    put(name + " halo", glyphs.sized(int(height * 0.15 / layout.dbu)))
    put(name, glyphs)


# Die, core and cells
put("die", die)
cells = db.Region()
spares = db.Region()
used_spares = db.Region()
core = db.Box()
banks = []
for instance in top.each_inst():
    cell_name = layout.cell(instance.cell_index).name
    if cell_name == bank_master:
        banks.append((instance.property(1), instance.dcplx_trans * bank_outline))
    elif not cell_name.startswith("VIA"):
        core += instance.bbox()
        if str(instance.property(1)) in used_names:
            used_spares.insert(instance.bbox().enlarged(600, 600))
        elif str(instance.property(1)).startswith("spare_"):
            spares.insert(instance.bbox().enlarged(300, 300))
        elif not cell_name.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells.insert(instance.bbox())
if not banks or not clock_nets:
    sys.exit(f"picture: {len(banks)} banks and {len(clock_nets)} clock nets found, so the floorplan cannot be drawn")
put("core", core)
put("cells", cells.merged())
if not spares.is_empty():
    put("spares", spares.merged())
if used_names and used_spares.is_empty():
    sys.exit("picture: none of the listed used spares is in the layout")
if not used_spares.is_empty():
    put("used spares", used_spares.merged())

# Supply straps and clock routes
for shape in source_shapes(80) + source_shapes(90):
    put("power", shape.polygon)
for shape in source_shapes(50):
    if net_of(shape) in ("VDD", "VSS"):
        put("power", shape.polygon)
for metal in (50, 60, 70):
    for shape in source_shapes(metal):
        if net_of(shape) in clock_nets:
            put("clock", shape.polygon)

# Banks
for name, box in banks:
    put("bank", box)
    number = re.search(r"bank(\d+)", name).group(1)
    label(f"Bank {number}", box.center().x, box.center().y, 4.0, angle=90, name="bank text")

# Pins, drawn as ticks outside the die and longer than the pins, so that each
# edge shows at a glance and no tick hides under a bank
tick = 2.0
pin_groups = {"elem": "element pins", "drain": "drain pins", "scan": "scan pins"}
for metal in (50, 60):
    for shape in source_shapes(metal, 251):
        box = shape.dbbox()
        if box.top >= die.top:
            box = db.DBox(box.left - 0.1, die.top, box.right + 0.1, die.top + tick)
        elif box.bottom <= die.bottom:
            box = db.DBox(box.left - 0.1, die.bottom - tick, box.right + 0.1, die.bottom)
        elif box.left <= die.left:
            box = db.DBox(die.left - tick, box.bottom - 0.1, die.left, box.top + 0.1)
        group = next((value for key, value in pin_groups.items() if net_of(shape).startswith(key)), "control pins")
        put(group, box)

# Edge labels
text_height = 4.2
label("Element input", die.center().x, die.top + tick + 3.5, text_height)
label("Drain port", die.center().x, die.bottom - tick - 3.5, text_height)
label("Control and clocks", die.left - tick - 3.5, die.center().y, text_height, angle=90)
label("Standard cells", die.center().x, die.center().y, text_height)

# Legend
legend = [("power", "Power straps"), ("clock", "Clock nets"), ("scan pins", "Scan pins")]
if "spares" in layers:
    legend.append(("spares", "Spare islands"))
if "used spares" in layers:
    legend.append(("used spares", "Used spares"))
swatch = 3.5
gap = 8.0
rows = [legend[index:index + 3] for index in range(0, len(legend), 3)]
for row, entries in enumerate(rows):
    text_width = [text_length(text, text_height) for _, text in entries]
    x = die.center().x - (sum(text_width) + len(entries) * (swatch + 1.5) + (len(entries) - 1) * gap) / 2
    y = die.bottom - tick - 13.0 - row * 7.0
    for (name, text), length in zip(entries, text_width):
        put(name, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(text, x + swatch + 1.5, y, text_height, anchor="left")
        x += swatch + 1.5 + length + gap

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
styles = [
    # name, fill, frame, dither
    ("text", 0x202020, 0x202020, 0),
    ("text halo", 0xffffff, 0xffffff, 0),
    ("bank text", 0xffffff, 0xffffff, 0),
    ("bank text halo", 0x2f5597, 0x2f5597, 0),
    ("element pins", 0x2e7d32, 0x2e7d32, 0),
    ("drain pins", 0xc55a11, 0xc55a11, 0),
    ("control pins", 0x7030a0, 0x7030a0, 0),
    ("scan pins", 0x404040, 0x404040, 0),
    ("bank", 0x2f5597, 0x1f3864, 0),
    ("used spares", 0x00b0f0, 0x005080, 0),
    ("spares", 0xc00000, 0xc00000, 0),
    ("clock", 0xd09090, 0xd09090, 0),
    ("cells", 0xa8a8a8, 0xa8a8a8, 0),
    ("power", 0xe8dabc, 0xe8dabc, 0),
    ("core", 0xe8e8e2, 0xe8e8e2, 0),
    ("die", 0xf6f6f2, 0x404040, 0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.select_cell(sketch.cell_index(), 0)
view.clear_layers()
for name, fill, frame, dither in reversed(styles):
    if name not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{1000 + list(layers).index(name)}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
frame = db.DBox(die.left - 10.0, die.bottom - 20.0 - (len(rows) - 1) * 7.0, die.right + 2.0, die.top + 10.0)
height = int(round(width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image_with_options(picture, width, height, 0, 3, 0, frame, False)
print(f"picture: {picture} {width} x {height}, {len(banks)} banks, {len(clock_nets)} clock nets")
