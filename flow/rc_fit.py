#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def read_def(path):
    """Wire length in microns per layer, and via count per cut layer, for each routed net."""
    nets = {}
    clock_nets = set()
    units = None
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = ([0.0] * len(LAYERS), [0] * len(CUTS))
            if name is None:
                continue
            if "+ USE CLOCK" in text:
                clock_nets.add(name)
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            if "RECT" in rest:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            tail = rest.rsplit(")", 1)[-1].replace(";", "").strip()
            if tail:
                via = re.match(r"(?i)(via\d)", tail)
                if not via:
                    raise SystemExit(f"{path}: unknown via {tail} on net {name}")
                cut = via.group(1).capitalize()
                nets[name][1][CUTS.index(cut)] += 1
            if len(points) >= 2 and layer in LAYERS:
                x, y = float(points[0][0]), float(points[0][1])
                for px, py in points[1:]:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    nets[name][0][LAYERS.index(layer)] += (abs(nx - x) + abs(ny - y)) / units
                    x, y = nx, ny
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return nets, clock_nets


def read_spef(path):
    """Total capacitance in fF and summed resistance in ohms for each net."""
    names = {}
    totals = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*") and section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                _, key, cap = line.split()[:3]
                net = names.get(key, key)
                totals[net] = [float(cap) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                totals[net][1] += float(fields[3]) * r_scale
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("spef")
    parser.add_argument("--via-ohms", type=float, required=True, help="kit resistance of Via1 to Via4")
    parser.add_argument("--min-length", type=float, default=50.0, help="nets shorter than this are left out")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--source", required=True, help="run and extraction named in the written file")
    args = parser.parse_args()

    nets, clock_nets = read_def(args.definition)
    totals = read_spef(args.spef)
    rows = []
    for name, (lengths, vias) in nets.items():
        if name not in totals or sum(lengths) < args.min_length:
            continue
        rows.append((name, lengths, vias, totals[name]))
    if len(rows) < 1000:
        raise SystemExit(f"only {len(rows)} nets matched between {args.definition} and {args.spef}")

    # Capacitance: per-layer fF/um and a constant per net for pin access
    lengths = numpy.array([row[1] for row in rows])
    vias = numpy.array([row[2] for row in rows], dtype=float)
    caps = numpy.array([row[3][0] for row in rows])
    resistances = numpy.array([row[3][1] for row in rows])
    used = [i for i in range(len(LAYERS)) if lengths[:, i].sum() > 0]
    matrix = numpy.column_stack([lengths[:, used], numpy.ones(len(rows))])
    cap_fit, *_ = numpy.linalg.lstsq(matrix, caps, rcond=None)
    cap_error = numpy.abs(matrix @ cap_fit - caps) / caps

    # Resistance: per-layer ohm/um after the kit's via resistance
    wire_resistance = resistances - args.via_ohms * vias.sum(axis=1)
    res_fit, *_ = numpy.linalg.lstsq(lengths[:, used], wire_resistance, rcond=None)
    res_error = numpy.abs(lengths[:, used] @ res_fit + args.via_ohms * vias.sum(axis=1) - resistances) / resistances

    # Clock and signal nets, each as one wire with its vias
    def one_wire(selected):
        length = sum(sum(row[1]) for row in selected)
        if not length:
            raise SystemExit("no routed nets in a class")
        return (length, sum(row[3][1] for row in selected) / length, sum(row[3][0] for row in selected) / length)

    clock_rows = [row for row in rows if row[0] in clock_nets]
    signal_rows = [row for row in rows if row[0] not in clock_nets]
    clock_length, clock_res, clock_cap = one_wire(clock_rows)
    signal_length, signal_res, signal_cap = one_wire(signal_rows)

    print(f"FIT nets {len(rows)} of {len(nets)}, clock nets {len(clock_rows)}")
    print("FIT layer length_um cap_fF_per_um res_ohm_per_um")
    for index, layer_index in enumerate(used):
        print(f"FIT {LAYERS[layer_index]} {lengths[:, layer_index].sum():.0f} {cap_fit[index]:.4f} {res_fit[index]:.4f}")
    print(f"FIT constant cap per net {cap_fit[-1]:.2f} fF")
    print(f"FIT cap error median {numpy.median(cap_error):.3f} p90 {numpy.percentile(cap_error, 90):.3f}")
    print(f"FIT res error median {numpy.median(res_error):.3f} p90 {numpy.percentile(res_error, 90):.3f}")
    print(f"FIT vias per net mean {vias.sum(axis=1).mean():.1f}, per 100 um {100 * vias.sum() / lengths.sum():.2f}")
    print(f"FIT clock nets {clock_length:.0f} um, {clock_cap:.4f} fF/um, {clock_res:.4f} ohm/um with vias")
    print(f"FIT signal nets {signal_length:.0f} um, {signal_cap:.4f} fF/um, {signal_res:.4f} ohm/um with vias")

    if any(value <= 0 for value in cap_fit[:-1]) or any(value <= 0 for value in res_fit):
        raise SystemExit("a fitted value is not positive")
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/rc_fit.py from {args.source}, at nominal RC, in kohm/um and pF/um\n")
        handle.write("set ::rc_fit_layers {\n")
        for index, layer_index in enumerate(used):
            handle.write(f"    {LAYERS[layer_index]} {{{res_fit[index] / 1e3:.5e} {cap_fit[index] / 1e3:.5e}}}\n")
        handle.write("}\n")
        handle.write(f"set ::rc_fit_clock {{{clock_res / 1e3:.5e} {clock_cap / 1e3:.5e}}}\n")
        handle.write(f"set ::rc_fit_signal {{{signal_res / 1e3:.5e} {signal_cap / 1e3:.5e}}}\n")
        handle.write(f"set ::rc_fit_via_ohms {args.via_ohms}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
