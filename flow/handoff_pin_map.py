#!/usr/bin/env python3
import argparse
import re
import sys

from handoff_outline import read_outline
from collections import defaultdict


def fail(message):
    sys.exit(f"handoff_pin_map: {message}")


def number(value):
    return f"{value:.2f}"


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="definition", required=True)
args = parser.parse_args()

# OUTLINE
definition, points = read_outline(args.definition, "handoff_pin_map")
low_x, high_x = min(x for x, _ in points), max(x for x, _ in points)
low_y, high_y = min(y for _, y in points), max(y for _, y in points)

edges = []
for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
    if x0 == x1:
        name = "left" if x0 == low_x else "right" if x0 == high_x else f"inner upright x={number(x0)}"
        edges.append((name, "x", x0, min(y0, y1), max(y0, y1)))
    else:
        name = "bottom" if y0 == low_y else "top" if y0 == high_y else f"inner level y={number(y0)}"
        edges.append((name, "y", y0, min(x0, x1), max(x0, x1)))

# PINS
pins = {}
pin = None
with open(args.lef) as handle:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin = fields[1]
            pins[pin] = {"direction": "", "use": "", "shapes": []}
        elif pin and fields[:1] == ["END"] and fields[1:2] == [pin]:
            pin = None
        elif pin and fields[:1] == ["DIRECTION"]:
            pins[pin]["direction"] = fields[1].lower()
        elif pin and fields[:1] == ["USE"]:
            pins[pin]["use"] = fields[1].lower()
        elif pin and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif pin and fields[:1] == ["RECT"]:
            pins[pin]["shapes"].append((layer, *(float(value) for value in fields[1:5])))
if not pins:
    fail(f"{args.lef} has no pins")

# EDGES
groups = defaultdict(list)
supplies = defaultdict(list)
for name, pin in pins.items():
    if not pin["shapes"]:
        fail(f"pin {name} has no shape")
    if pin["use"] in ("power", "ground"):
        supplies[name] += pin["shapes"]
        continue
    layer, left, bottom, right, top = pin["shapes"][0]
    found = None
    for edge, axis, at, start, end in edges:
        if axis == "x" and left - 0.01 <= at <= right + 0.01 and start <= bottom and top <= end:
            found = (edge, (bottom + top) / 2)
        elif axis == "y" and bottom - 0.01 <= at <= top + 0.01 and start <= left and right <= end:
            found = (edge, (left + right) / 2)
    if found is None:
        fail(f"pin {name} at {left} {bottom} lies on no edge of the outline")
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    groups[(found[0], bus)].append((found[1], bit, pin["direction"], layer))

print(f"outline {' '.join(f'({number(x)} {number(y)})' for x, y in points)}")
print(f"{'edge':24} {'port':18} {'dir':6} {'bits':>5} {'indices':>9} {'layer':8} {'from um':>9} {'to um':>9}")
order = [edge for edge, *_ in edges]
for (edge, bus), members in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), min(m[0] for m in item[1]))):
    bits = sorted(bit for _, bit, _, _ in members if bit is not None)
    indices = f"{bits[0]}:{bits[-1]}" if bits else "-"
    layers = ",".join(sorted({layer for *_, layer in members}))
    directions = ",".join(sorted({direction for _, _, direction, _ in members}))
    span = [position for position, *_ in members]
    print(f"{edge:24} {bus:18} {directions:6} {len(members):5} {indices:>9} {layers:8} {number(min(span)):>9} {number(max(span)):>9}")

# SUPPLY STRAPS
for name, shapes in sorted(supplies.items()):
    columns = sorted({round((left + right) / 2, 3) for _, left, _, right, _ in shapes})
    layers = ",".join(sorted({layer for layer, *_ in shapes}))
    steps = sorted({round(b - a, 3) for a, b in zip(columns, columns[1:])})
    print(f"supply {name} on {layers}: {len(columns)} strap columns from x={number(columns[0])} to "
          f"x={number(columns[-1])} um, steps {' '.join(number(step) for step in steps[:4])} um")
