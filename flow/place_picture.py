import os

import pya

# definition and picture are given with klayout -rd.

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(definition, options, "", True)
# Flattened, the cells show as their outlines without name frames.
cellview = view.active_cellview()
cellview.layout().flatten(cellview.cell_index, -1, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()

# Wires and fill would hide the cells, so only outlines, rows and supply straps are shown.
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "Metal5", "TopMetal1", "PIN"))

view.save_image(picture, 900, 660)
