# PNG of a placed DEF: macros and partitions, standard cells, taps, blockages, M6 bands and pins
# klayout -zz -r scripts/layout_image.py -rd layout=FILE.def -rd lefs="TECH.lef CELLS.lef" -rd out=FILE.png

import re

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# The kit's LEF macros name a FOREIGN cell; draw them from their LEF geometry instead.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing_blockages = True
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# fill colour, frame colour, stipple (0 solid, 1 hollow)
styles = [
    ("die", 0xffffff, 0x000000, 0),
    ("placement blockage", 0xf6eab0, 0xc0a000, 0),
    ("M6 band", 0xf4c4c4, 0xe08080, 0),
    ("cell", 0x9cb8e0, 0x6088c0, 0),
    ("tap", 0x60a060, 0x60a060, 0),
    ("macro", 0x707070, 0x202020, 0),
    ("pin", 0xc02020, 0xc02020, 0),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("image")
layers = {name: picture.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}

def layer_named(name):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            return index
    return None

canvas.shapes(layers["die"]).insert(top.bbox())
for name, target in (("PLACEMENT_BLK", "placement blockage"), ("M6.BLK", "M6 band")):
    index = layer_named(name)
    if index is not None:
        canvas.shapes(layers[target]).insert(pya.Region(top.begin_shapes_rec(index)).merged())
for name in ("M3.PIN", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
    index = layer_named(name)
    if index is not None:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            # Signal pins point into the die; the supply pins' end pieces run along its edge.
            die = top.bbox()
            on_side = box.left <= die.left or box.right >= die.right
            if max(box.width(), box.height()) < 1000 and (box.width() > box.height()) == on_side:
                canvas.shapes(layers["pin"]).insert(box.enlarged(300, 300))
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    name = cell.name
    if name.lower().startswith("via"):
        continue
    if name.startswith("TAPCELL"):
        kind = "tap"
    elif "ASAP7" in name:
        kind = "cell"
    else:
        kind = "macro"
    canvas.shapes(layers[kind]).insert(instance.bbox())

# Abstracts that KLayout cannot resolve (hardened partitions) are drawn from the DEF's
# component placement and the LEF's size.
sizes = {}
for lef in lefs.split():
    with open(lef) as text:
        name = None
        for line in text:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
drawn = {source.cell(instance.cell_index).name for instance in top.each_inst()
         if not source.cell(instance.cell_index).bbox().empty()}
scale_dbu = 1.0 / source.dbu
with open(layout) as text:
    for match in re.finditer(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text.read()):
        master, x, y, orientation = match.groups()
        if master in sizes and master not in drawn:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.Box(int(x), int(y), int(x) + int(width * scale_dbu), int(y) + int(height * scale_dbu))
            canvas.shapes(layers["macro"]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
for index, (name, fill, frame, stipple) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = top.bbox()
scale = 1000 / max(box.width(), box.height())
view.save_image(out, int(box.width() * scale) + 40, int(box.height() * scale) + 40)
