#!/usr/bin/env python3
import argparse
import re
import sys

from handoff_outline import read_outline


def fail(message):
    sys.exit(f"handoff_abstract: {message}")


def outline_rectangles(points):
    """Cuts a rectilinear outline into rectangles, one band of rows at a time."""
    levels = sorted({y for _, y in points})
    edges = [(points[k], points[(k + 1) % len(points)]) for k in range(len(points))]
    bands = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == bottom and bands[-1][1] == spans:
            bands[-1][2] = top
        else:
            bands.append([bottom, spans, top])
    return [(left, bottom, right, top) for bottom, spans, top in bands for left, right in spans]


def overlap(first, second):
    left, bottom = max(first[0], second[0]), max(first[1], second[1])
    right, top = min(first[2], second[2]), min(first[3], second[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--chip-layers", nargs="+", required=True, help="layers that belong to the chip")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# OUTLINE AND CHIP LAYERS
definition, points = read_outline(args.definition, "handoff_abstract")
outline = outline_rectangles(points)

# A layer of the chip may be left free only when the layout draws nothing on it.
for line in definition.splitlines():
    if line.startswith(("TRACKS", "GCELLGRID")):
        continue
    for layer in args.chip_layers:
        if re.search(rf"\b{re.escape(layer)}\b", line):
            fail(f"{args.definition} draws on {layer}, which belongs to the chip: {line.strip()[:120]}")

# ABSTRACT
with open(args.lef) as handle:
    lines = handle.read().splitlines()
size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
if size is None:
    fail(f"{args.lef} has no SIZE")
width, height = (float(value) for value in re.findall(r"[\d.]+", size)[:2])
box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
if abs(box[2] - box[0] - width) > 0.001 or abs(box[3] - box[1] - height) > 0.001:
    fail(f"{args.lef} is {width} by {height} um, and the outline in {args.definition} is not")

pin = None
layer = None
for line in lines:
    fields = line.split()
    if fields[:1] == ["PIN"]:
        pin = fields[1]
    elif fields[:1] == ["END"] and pin and fields[1:2] == [pin]:
        pin = None
    elif pin and fields[:1] == ["LAYER"] and fields[1] in args.chip_layers:
        fail(f"pin {pin} of {args.lef} lies on {fields[1]}, which belongs to the chip")

# OBSTRUCTIONS
# The abstract covers the bounding box, notch included, on every layer. The obstructions are
# cut to the outline, the chip's layers are left free, and an OVERLAP shape gives the outline.
written = []
inside = False
removed = []
for line in lines:
    fields = line.split()
    if fields[:1] == ["OBS"]:
        inside = True
        written.append(line)
        if len(outline) > 1:
            written.append("    LAYER OVERLAP ;")
            written += [f"     RECT  {' '.join(number(value) for value in piece)} ;" for piece in outline]
        continue
    if inside and fields[:1] == ["END"]:
        inside = False
    elif inside and fields[:1] == ["LAYER"]:
        layer = fields[1]
        if layer in args.chip_layers:
            removed.append(layer)
        else:
            written.append(line)
        continue
    elif inside and fields[:1] == ["RECT"]:
        if layer in args.chip_layers:
            continue
        shape = tuple(float(value) for value in fields[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        for piece in outline:
            cut = overlap(shape, piece)
            if cut:
                written.append(f"{indent}RECT  {' '.join(number(value) for value in cut)} ;")
        continue
    elif inside and fields and fields[0] not in ("END",):
        fail(f"{args.lef}: unexpected line in OBS: {line.strip()}")
    written.append(line)

with open(args.out, "w") as handle:
    handle.write("\n".join(written) + "\n")
print(f"{args.out}: outline of {len(outline)} rectangles, obstructions removed on {' '.join(removed) or 'no layer'}")
