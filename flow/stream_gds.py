import os
import sys

import pya

# definition, gds, top, lyt, map, lefs and cell_gds are given with klayout -rd. The DEF is read
# from its own folder, where the technology's relative paths point.
os.chdir(os.path.dirname(os.path.abspath(definition)))

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.basename(definition), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit("stream_gds: the DEF holds no cell %s" % top)

# CELL LAYOUTS
# Every cell but the vias that the DEF made is emptied and filled again from the kit's GDS.
placed = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.append(cell.name)
for path in cell_gds.split():
    layout.read(path)

# Only the cells that the DEF places are judged, because the SRAM's GDS holds empty cells of
# its own. KLayout ends a script with status 0 on sys.exit, so a fault leaves by os._exit.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))
empty = [name for name in placed if output.cell(name) is not None and output.cell(name).is_empty()]
if empty:
    print("stream_gds: %d cells have no layout, %s among them" % (len(empty), empty[0]), file=sys.stderr, flush=True)
    os._exit(1)
# The library and cell records carry no write date, so that a rebuild gives the same file byte
# for byte.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(gds, save_options)
print("stream_gds: wrote %s with %d cells" % (gds, output.cells()))
