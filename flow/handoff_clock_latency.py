#!/usr/bin/env python3
import re
import sys


def fail(message):
    sys.exit(f"handoff_clock_latency: {message}")


def blocks(text, keyword):
    """Yields (name, body) for every group 'keyword("name") { ... }' at any depth."""
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            fail(f"unbalanced braces after {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():position - 1]


if len(sys.argv) < 2:
    fail("give one or more Liberty views")

print(f"{'library':20} {'corner':14} {'clock port':12} {'min rise':>9} {'min fall':>9} {'max rise':>9} {'max fall':>9}")
for path in sys.argv[1:]:
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    library = re.search(r'\blibrary\s*\(\s*"?([^")]*)"?\s*\)', text)
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*(-?[\d.]+)", text)
    unit = re.search(r'\btime_unit\s*:\s*"?1ns"?', text)
    if not library or not voltage or not temperature:
        fail(f"{path} names no library, voltage or temperature")
    if not unit:
        fail(f"{path} does not give its times in ns")
    corner = f"{float(voltage.group(1)):.2f} V {float(temperature.group(1)):.0f} C"

    clocks = 0
    for _, cell in blocks(text, "cell"):
        for port, body in blocks(cell, "pin"):
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            clocks += 1
            values = {}
            for _, arc in blocks(body, "timing"):
                kind = re.search(r"\btiming_type\s*:\s*(\w+)", arc)
                if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                side = kind.group(1)[:3]
                for edge in ("rise", "fall"):
                    found = re.search(rf'\bcell_{edge}\s*\(\s*scalar\s*\)\s*\{{\s*values\s*\(\s*"([-\d.eE]+)"', arc)
                    if not found:
                        fail(f"{path}: the {kind.group(1)} arc of {port} has no scalar cell_{edge}")
                    values[f"{side} {edge}"] = float(found.group(1))
            if len(values) != 4:
                fail(f"{path}: clock port {port} lacks a min or max clock tree path")
            print(f"{library.group(1):20} {corner:14} {port:12} " + " ".join(
                f"{values[key]:9.3f}" for key in ("min rise", "min fall", "max rise", "max fall")))
    if not clocks:
        fail(f"{path} has no clock port")
