"""Streams the top's GDS from its final DEF, with the hardened partitions' own GDS merged in.

Given with klayout -rd: definition, gds, top, lyt, map, lefs, cell_gds (the kit's cells and the
SRAM) and blocks (each hardened block's GDS, whose top cell carries the block's name).

A block's GDS holds its own copies of the kit's cells, the SRAM and the generated vias, under
the names that the top's layout already uses. Read over them, they would add every shape a
second time, so a block is read with the cells of those names skipped, and its instances are
then moved from the abstract cell that the DEF made onto the block's own cell.

The DEF is read as flow/stream_gds.py reads it. That script is left as it is, because the
partition's GDS is built by it and a change would rebuild that GDS and, with it, the top.
"""
import os
import sys

import pya


def fail(message):
    # KLayout ends a script with status 0 on sys.exit, so a fault leaves by os._exit.
    print("top_stream_gds: " + message, file=sys.stderr, flush=True)
    os._exit(1)


# The DEF is read from its own folder, where the technology's relative paths point.
os.chdir(os.path.dirname(os.path.abspath(definition)))
technology = pya.Technology()
technology.load(lyt)
def_options = technology.load_layout_options
def_options.lefdef_config.map_file = map
def_options.lefdef_config.lef_files = lefs.split()
def_options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.basename(definition), def_options)
chip = layout.cell(top)
if chip is None:
    fail("the DEF holds no cell %s" % top)

# KIT CELLS AND SRAM
# The DEF's abstracts of the kit's cells and the SRAM are emptied and filled from their GDS.
abstracts = [cell for cell in layout.each_cell()
             if cell.cell_index() != chip.cell_index() and not cell.name.startswith("VIA_")]
abstract_names = [cell.name for cell in abstracts]
for cell in abstracts:
    cell.clear()
for path in cell_gds.split():
    layout.read(path)

# HARDENED BLOCKS
skip_known = pya.LoadLayoutOptions()
skip_known.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    header = pya.Layout()
    header.read(path)
    names = [cell.name for cell in header.top_cells()]
    if len(names) != 1:
        fail("%s should hold one top cell, not %s" % (path, names))
    name = names[0]
    abstract = layout.cell(name)
    if abstract is None:
        fail("the DEF places no %s" % name)
    abstract.name = name + "_abstract"
    layout.read(path, skip_known)
    block = layout.cell(name)
    if block is None or block.is_empty():
        fail("%s gave no layout for %s" % (path, name))
    moved = 0
    for instance in list(chip.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
            moved += 1
    if abstract.parent_cells() != 0:
        fail("%s is placed below the top level, which this script does not merge" % name)
    layout.delete_cell(abstract.cell_index())
    print("top_stream_gds: %d instances of %s from %s" % (moved, name, path))

# Only the cells that the top places are judged and written, because the SRAM's GDS holds
# empty cells of its own.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(chip)
empty = [name for name in abstract_names if output.cell(name) is not None and output.cell(name).is_empty()]
if empty:
    fail("%d cells have no layout, %s among them" % (len(empty), empty[0]))
# The library and cell records carry no write date, so that a rebuild gives the same file byte
# for byte.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(gds, save_options)
print("top_stream_gds: wrote %s with %d cells" % (gds, output.cells()))
