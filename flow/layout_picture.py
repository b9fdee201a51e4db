import os

import pya

# definition, picture and wires are given with klayout -rd; the LEFs in PICTURE_LEFS.
import re

# CELL BOXES
# The boxes come from the DEF's components and the LEF sizes, since the LEF views hold only pins
# and obstructions.
sizes = {}
for path in os.environ["PICTURE_LEFS"].split():
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

classes = [("fill", "#f0f0f0"), ("cells", "#a0a0a0"), ("flops", "#3060c0"), ("macros", "#d8c8b0")]
metals = [("Metal2", "#e0a0a0"), ("Metal3", "#a0d0a0"), ("Metal4", "#a0a0e0"), ("Metal5", "#d0b080")]
picture_layout = pya.Layout()
picture_layout.dbu = 1.0 / units
picture_top = picture_layout.create_cell("picture")
layers = {name: picture_layout.layer(1000 + index, 0) for index, (name, _) in enumerate(classes)}
regions = {name: pya.Region() for name, _ in classes}
for name, x, y in re.findall(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    if name.startswith("RM_IHPSG13"):
        kind = "macros"
    elif name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap"):
        kind = "fill"
    elif name.startswith("sg13g2_sdf") or name.startswith("sg13g2_df"):
        kind = "flops"
    else:
        kind = "cells"
    width, height = sizes[name]
    regions[kind].insert(pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))

# Boxes of a class are merged, because KLayout draws a box of a pixel or less as a dot only.
for name, index in layers.items():
    picture_top.shapes(index).insert(regions[name].merged())

# Signal wires come from KLayout's DEF reader with the platform's layer map, on datatype 0.
numbers = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
order = []
if wires == "1":
    options = pya.LoadLayoutOptions()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
    options.lefdef_config.map_file = os.environ["PICTURE_MAP"]
    layout = pya.Layout()
    layout.read(definition, options)
    top = layout.top_cell()
    for index, (metal, colour) in enumerate(metals):
        target = picture_layout.layer(2000 + index, 0)
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.layer == numbers[metal] and info.datatype == 0:
                for shape in top.shapes(layer_index).each():
                    if shape.is_path() or shape.is_box():
                        picture_top.shapes(target).insert(shape)
        order.append(("%d/0" % (2000 + index), colour))
order = [("%d/0" % (1000 + index), colour) for index, (_, colour) in enumerate(classes)] + order

view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for source, colour in order:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(picture, 900, 650)
