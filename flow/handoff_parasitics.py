#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys


def fail(message):
    sys.exit(f"handoff_parasitics: {message}")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
parser.add_argument("--database", required=True, help="the database that the hand-off is made from")
parser.add_argument("--design", required=True)
parser.add_argument("--corners", nargs="+", required=True, help="CORNER:EXTRACTION, such as slow:slow_1p08V_125C")
parser.add_argument("--out", required=True, help="the hand-off folder")
args = parser.parse_args()
corners = [entry.split(":", 1) for entry in args.corners]
if any(len(entry) != 2 for entry in corners):
    fail("each corner is given as CORNER:EXTRACTION")

# Extractions left from an earlier hand-off may belong to another layout, so they go first.
for corner, _ in corners:
    stale = os.path.join(args.out, f"{args.design}_{corner}.spef")
    if os.path.exists(stale):
        os.remove(stale)

# SIGN-OFF RUN
report_path = os.path.join(args.signoff, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} is missing; run 'make signoff' (or sign-off with timing) on this layout first")
for _, extraction in corners:
    spef_path = os.path.join(args.signoff, "parasitics", extraction + ".spef")
    if not os.path.isfile(spef_path):
        fail(f"{spef_path} is missing; the sign-off run in {args.signoff} wrote no extraction of {extraction}")
if not os.path.isfile(args.database):
    fail(f"{args.database} is missing")
with open(report_path) as handle:
    report = json.load(handle)
if report.get("top") != args.design:
    fail(f"{report_path} is a run of {report.get('top')}, not of {args.design}")

# SAME LAYOUT
# The extraction belongs to the database that the run read, which the report records by hash.
databases = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")}
if not databases:
    fail(f"{report_path} records no database among its inputs")
wanted = file_hash(args.database)
if wanted not in databases.values():
    read = ", ".join(f"{path} ({digest[:16]})" for path, digest in databases.items())
    fail(f"the extractions in {args.signoff} were made from {read}, not from {args.database} ({wanted[:16]})")

# EXTRACTIONS
os.makedirs(args.out, exist_ok=True)
for corner, extraction in corners:
    spef_path = os.path.join(args.signoff, "parasitics", extraction + ".spef")
    header = {}
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith("*"):
                header[fields[0]] = fields[1].strip()
    if header.get("*DESIGN", "").strip('"') != args.design:
        fail(f"{spef_path} holds {header.get('*DESIGN')}, not {args.design}")

    target = os.path.join(args.out, f"{args.design}_{corner}.spef")
    shutil.copyfile(spef_path, target + ".part")
    os.replace(target + ".part", target)
    print(f"{target}: {spef_path}, C_UNIT {header.get('*C_UNIT')}, R_UNIT {header.get('*R_UNIT')}, "
          f"run verdict {report.get('verdict')}")
