#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Draw the global route's congestion map of the top as a PNG.")
parser.add_argument("congestion", help="GCell CSV written by flow/congestion_map.tcl")
parser.add_argument("shapes", help="die, macro and region CSV written by flow/congestion_map.tcl")
parser.add_argument("picture", help="PNG to write")
arguments = parser.parse_args()


def read_rows(path, header):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first != header:
            sys.exit(f"{path}: header {first}, expected {header}")
        rows = list(reader)
    if not rows:
        sys.exit(f"{path}: no rows")
    for number, row in enumerate(rows, 2):
        if len(row) != len(header):
            sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
    return rows


# GCELLS BY DIRECTION
# Capacity and usage are summed over the layers of one direction, but a GCell counts as
# overflowing if any one of its layers overflows, since the sum can hide that.
cells = {"horizontal": {}, "vertical": {}}
layer_names = {"horizontal": set(), "vertical": set()}
overflow = {"horizontal": 0, "vertical": 0}
for x0, y0, x1, y1, layer, direction, capacity, usage in read_rows(
        arguments.congestion, ["x0", "y0", "x1", "y1", "layer", "direction", "capacity", "usage"]):
    if direction not in cells:
        sys.exit(f"{arguments.congestion}: layer {layer} has direction {direction}")
    box = (float(x0), float(y0), float(x1), float(y1))
    capacity = int(capacity)
    usage = int(usage)
    total = cells[direction].setdefault(box, [0, 0, False])
    total[0] += capacity
    total[1] += usage
    if usage > capacity:
        total[2] = True
        overflow[direction] += usage - capacity
    layer_names[direction].add(layer)

# SHAPES
edges = []
macros = []
regions = []
for kind, name, x0, y0, x1, y1 in read_rows(arguments.shapes, ["kind", "name", "x0", "y0", "x1", "y1"]):
    box = (float(x0), float(y0), float(x1), float(y1))
    if kind == "die":
        edges.append(box)
    elif kind in ("partition", "sram"):
        macros.append((kind, box))
    elif kind == "region":
        regions.append(box)
    else:
        sys.exit(f"{arguments.shapes}: unknown kind {kind}")
if len(edges) < 4:
    sys.exit(f"{arguments.shapes}: the die has {len(edges)} edges")
die_left = min(min(edge[0], edge[2]) for edge in edges)
die_right = max(max(edge[0], edge[2]) for edge in edges)
die_bottom = min(min(edge[1], edge[3]) for edge in edges)
die_top = max(max(edge[1], edge[3]) for edge in edges)

# CANVAS
width = 900
margin = 10
text_scale = 2
title_height = 7 * text_scale + 8
panel_width = width - 2 * margin
scale = panel_width / (die_right - die_left)
panel_height = round((die_top - die_bottom) * scale)
legend_top = margin + 2 * (title_height + panel_height + margin)
height = legend_top + 7 * text_scale * 2 + 30
pixels = bytearray(b"\xff" * (width * height * 3))

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
BLOCKED = (150, 150, 150)
OVERFLOW = (255, 0, 255)
REGION = (0, 230, 255)
RAMP = [(0.0, (20, 40, 120)), (0.5, (40, 170, 160)), (0.75, (240, 220, 60)), (0.9, (245, 130, 30)), (1.0, (200, 20, 20))]


def ramp(ratio):
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def fill(left, top, right, bottom, colour):
    left, right = max(left, 0), min(right, width)
    top, bottom = max(top, 0), min(bottom, height)
    row = bytes(colour) * (right - left)
    for y in range(top, bottom):
        start = (y * width + left) * 3
        pixels[start:start + len(row)] = row


def frame(left, top, right, bottom, colour, dash=0):
    for x in range(left, right):
        if not dash or (x // dash) % 2 == 0:
            fill(x, top, x + 1, top + 1, colour)
            fill(x, bottom - 1, x + 1, bottom, colour)
    for y in range(top, bottom):
        if not dash or (y // dash) % 2 == 0:
            fill(left, y, left + 1, y + 1, colour)
            fill(right - 1, y, right, y + 1, colour)


# 5 x 7 FONT
FONT = {
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1E 11 11 11 11 11 1E", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F", "0": "0E 11 13 15 19 11 0E",
    "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F", "3": "1F 02 04 02 01 11 0E",
    "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E", "6": "06 08 10 1E 11 11 0E",
    "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E", "9": "0E 11 11 0F 01 02 0C",
    "%": "18 19 02 04 08 13 03", ".": "00 00 00 00 00 0C 0C", "-": "00 00 00 1F 00 00 00",
    ":": "00 0C 0C 00 0C 0C 00", "/": "01 01 02 04 08 10 10", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", " ": "00 00 00 00 00 00 00",
}


def text(left, top, string, colour=BLACK):
    for character in string.upper():
        for row, bits in enumerate(FONT[character].split()):
            bits = int(bits, 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + column * text_scale
                    y = top + row * text_scale
                    fill(x, y, x + text_scale, y + text_scale, colour)
        left += 6 * text_scale
    return left


# PANELS
def to_pixel(x, y, panel_top):
    return (margin + round((x - die_left) * scale), panel_top + panel_height - round((y - die_bottom) * scale))


def die_crossings(y):
    crossings = sorted(edge[0] for edge in edges
                       if edge[0] == edge[2] and min(edge[1], edge[3]) <= y < max(edge[1], edge[3]))
    return list(zip(crossings[0::2], crossings[1::2]))


def panel(direction, panel_top):
    names = " ".join(sorted(layer_names[direction]))
    text(margin, panel_top - title_height + 2, f"{direction} ({names})  overflow {overflow[direction]}")

    # Die area without capacity stays grey.
    for y_pixel in range(panel_height):
        y = die_bottom + (panel_height - y_pixel - 0.5) / scale
        for left, right in die_crossings(y):
            x_left, _ = to_pixel(left, y, panel_top)
            x_right, _ = to_pixel(right, y, panel_top)
            fill(x_left, panel_top + y_pixel, x_right, panel_top + y_pixel + 1, BLOCKED)

    # The grid covers the die's bounding box, and the router books the notch and the partitions
    # as full, so GCells outside the die are skipped and the partitions are drawn over in grey.
    hot = []
    for (x0, y0, x1, y1), (capacity, usage, overflowing) in cells[direction].items():
        x_middle = (x0 + x1) / 2
        if not any(left <= x_middle < right for left, right in die_crossings((y0 + y1) / 2)):
            continue
        left, bottom = to_pixel(x0, y0, panel_top)
        right, top = to_pixel(x1, y1, panel_top)
        if overflowing:
            colour = OVERFLOW
            hot.append(((left + right) // 2, (top + bottom) // 2))
        elif capacity == 0:
            colour = BLOCKED
        else:
            colour = ramp(usage / capacity)
        fill(left, top, max(right, left + 1), max(bottom, top + 1), colour)

    for kind, (x0, y0, x1, y1) in macros:
        left, bottom = to_pixel(x0, y0, panel_top)
        right, top = to_pixel(x1, y1, panel_top)
        if kind == "partition":
            fill(left, top, right, bottom, BLOCKED)
        frame(left, top, right, bottom, BLACK)
    for x0, y0, x1, y1 in regions:
        left, bottom = to_pixel(x0, y0, panel_top)
        right, top = to_pixel(x1, y1, panel_top)
        frame(left, top, right, bottom, REGION, dash=4)
        frame(left + 1, top + 1, right - 1, bottom - 1, REGION, dash=4)
    for x0, y0, x1, y1 in edges:
        left, bottom = to_pixel(min(x0, x1), min(y0, y1), panel_top)
        right, top = to_pixel(max(x0, x1), max(y0, y1), panel_top)
        fill(left, top, max(right, left + 1), max(bottom, top + 1), BLACK)

    # Overflow is marked larger than a GCell, so that a single one shows.
    for x, y in hot:
        fill(x - 2, y - 2, x + 3, y + 3, OVERFLOW)


panel("horizontal", margin + title_height)
panel("vertical", margin + 2 * title_height + panel_height + margin)

# LEGEND
bar_left = margin
bar_width = 400
bar_top = legend_top + 4
for x in range(bar_width):
    fill(bar_left + x, bar_top, bar_left + x + 1, bar_top + 14, ramp(x / (bar_width - 1)))
for ratio in (0.0, 0.5, 0.75, 0.9, 1.0):
    x = bar_left + round(ratio * (bar_width - 1))
    fill(x, bar_top + 14, x + 1, bar_top + 18, BLACK)
    label = f"{round(ratio * 100)}"
    text(min(x - len(label) * 3 * text_scale, width - margin - 30), bar_top + 20, label)
left = text(bar_left + bar_width + 20, bar_top, "usage/capacity")
fill(left + 20, bar_top, left + 34, bar_top + 14, OVERFLOW)
text(left + 40, bar_top, "overflow")
fill(bar_left + bar_width + 20, bar_top + 20, bar_left + bar_width + 34, bar_top + 34, BLOCKED)
left = text(bar_left + bar_width + 40, bar_top + 20, "partition")
frame(left + 20, bar_top + 20, left + 34, bar_top + 34, REGION, dash=4)
text(left + 40, bar_top + 20, "fence")

# PNG
raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{arguments.picture}: {width} x {height} px, overflow horizontal {overflow['horizontal']} "
      f"vertical {overflow['vertical']}")
