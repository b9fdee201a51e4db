import re
import sys


def read_outline(path, tool):
    """Returns the DEF's text and its die outline as corner points in microns."""
    with open(path) as handle:
        definition = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", definition, re.M)
    if not units or not die:
        sys.exit(f"{tool}: {path} has no UNITS or DIEAREA line")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (left, bottom), (right, top) = points
        points = [(left, bottom), (left, top), (right, top), (right, bottom)]
    return definition, points
