# Layout picture of a placed or routed DEF
import sys
import time

import klayout.db as db
import klayout.lay as lay

def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]
start = time.time()

# Sort the LEF macros by class
macro_class = {}
for lef_path in lef_paths:
    with open(lef_path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                macro_class[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None

# Collect the power and clock nets from the DEF
clock_nets = set()
power_nets = set()
with open(def_path) as def_file:
    in_special = False
    in_nets = False
    net = None
    for line in def_file:
        if line.startswith("SPECIALNETS "):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special and line.split()[:1] == ["-"]:
            power_nets.add(line.split()[1])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            words = line.split()
            if len(words) >= 2 and words[0] == "-":
                net = words[1].replace("\\", "")
            if "+ USE CLOCK" in line:
                clock_nets.add(net)
print(f"layout_picture: {len(macro_class)} LEF macros, {len(power_nets)} power nets, {len(clock_nets)} clock nets")

# Read the DEF with power routing on its own datatype
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.special_routing_suffix = ".SPECIAL"
options.lefdef_config.special_routing_datatype = 5
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"layout_picture: read {def_path}, top cell {top.name}")

# Add the picture layers
picture_layer = {}
for number, name in enumerate(["power", "cells", "clock", "macros", "labels"]):
    picture_layer[name] = layout.layer(db.LayerInfo(1000 + number, 0, name))

# Draw cells as boxes and macros as labelled outlines
# Filler and decap cells tile every free site, so they are left out to keep the logic apart.
# Labels use the view's fixed pixel font, so long names are split at each level to fit the macro.
pixels_per_unit = width / top.bbox().width()
character_pixels = 8
line_pixels = 12
cell_count = 0
macro_count = 0
for instance in top.each_inst():
    kind = macro_class.get(layout.cell(instance.cell_index).name, "")
    if kind.startswith("BLOCK"):
        box = instance.bbox()
        top.shapes(picture_layer["macros"]).insert(box)
        label = str(instance.property(1))
        lines = [label]
        if len(label) * character_pixels > box.width() * pixels_per_unit:
            lines = [part + "/" for part in label.split("/")[:-1]] + [label.split("/")[-1]]
        for number, line in enumerate(lines):
            offset = (len(lines) / 2 - number - 0.5) * line_pixels / pixels_per_unit
            text = db.Text(line, db.Trans(box.center() + db.Vector(0, int(offset))))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(picture_layer["labels"]).insert(text)
        macro_count += 1
    elif kind.startswith("CORE") and kind != "CORE SPACER":
        top.shapes(picture_layer["cells"]).insert(instance.bbox())
        cell_count += 1
print(f"layout_picture: {cell_count} cells, {macro_count} macros")
if cell_count == 0:
    sys.exit("layout_picture: no standard cell of class CORE found, check the LEF list")

# Sort the top wiring into power, clock and signal layers
signal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
moved = {"power": 0, "clock": 0}
for source in layout.layer_indexes():
    name = layout.get_info(source).name
    if name.endswith(".SPECIAL"):
        top.shapes(picture_layer["power"]).insert(top.shapes(source))
        top.shapes(source).clear()
        continue
    if name.removesuffix(".PIN") not in signal_layers:
        continue
    wires = top.shapes(source)
    for shape in list(wires.each()):
        net = shape.property(1)
        group = "power" if net in power_nets else "clock" if net in clock_nets else None
        if group:
            top.shapes(picture_layer[group]).insert(shape.polygon)
            wires.erase(shape)
            moved[group] += 1
print(f"layout_picture: {moved['power']} power pin shapes, {moved['clock']} clock wire shapes")

# Drop the instances
# Cell abstracts and the partitions' obstructions would cover the top wiring, so only the top's own shapes are kept.
top.prune_subcells()
layer_index = {layout.get_info(index).name: index for index in layout.layer_indexes()}

# Style each layer
# Power wiring is drawn faint under everything else, so the logic stays readable.
styles = {
    "OUTLINE": ("#808080", 1, 1),
    "power": ("#e8e8e8", 0, 1),
    "Metal1": ("#6baed6", 2, 1),
    "Metal2": ("#74c476", 2, 1),
    "Metal3": ("#fb6a4a", 2, 1),
    "Metal4": ("#9e9ac8", 2, 1),
    "Metal5": ("#fdae6b", 2, 1),
    "TopMetal1": ("#bc8f6f", 2, 1),
    "TopMetal2": ("#f1a0d0", 2, 1),
    "cells": ("#7d9db5", 0, 1),
    "clock": ("#000000", 0, 1),
    "macros": ("#202020", 1, 3),
    "labels": ("#000000", 1, 1),
}
order = list(styles)

# Set up the view with only the styled layers
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
nodes = []
for name, source in layer_index.items():
    group = name.removesuffix(".PIN")
    if group not in styles:
        continue
    color, dither, line_width = styles[group]
    info = layout.get_info(source)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    node.width = line_width
    nodes.append((order.index(group), node))
for _, node in sorted(nodes, key=lambda item: item[0]):
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Save the picture at the die's aspect ratio
die = top.dbbox()
height = int(width * die.height() / die.width())
view.save_image(png_path, width, max(height, 1))
print(f"layout_picture: wrote {png_path} in {time.time() - start:.0f} s")
