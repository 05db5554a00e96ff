#!/usr/bin/env python3
# ============================================================================
# spare_distance_drop.py
# DEF copy with some spare cells removed
# ============================================================================
#
# Usage: $PYTHON_EXE tests/cases/spare_distance_drop.py SOURCE.def TARGET.def
#            (--window X0 Y0 X1 Y1 | --kind MASTER)
#
# The window is in um and takes the spares whose origin lies in it.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--window", type=float, nargs=4)
choice.add_argument("--kind")
args = parser.parse_args()

text = open(args.source).read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
section = re.search(r"^(\s*COMPONENTS\s+)(\d+)(\s*;)(.*?)(^\s*END\s+COMPONENTS)", text, flags=re.S | re.M)
if not units or not section:
    sys.exit(f"spare_distance_drop: no UNITS or COMPONENTS in {args.source}")
scale = float(units.group(1))

# Spares to drop
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
kept = []
dropped = set()
for statement in re.findall(r"[^;]*;", section.group(4)):
    fields = statement.split()
    name = fields[1].replace("\\", "") if len(fields) > 2 else ""
    drop = False
    if name.startswith("spare_"):
        if args.kind:
            drop = fields[2] == args.kind
        else:
            place = placement.search(statement)
            if place:
                x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                x0, y0, x1, y1 = args.window
                drop = x0 <= x <= x1 and y0 <= y <= y1
    if drop:
        dropped.add(fields[1])
    else:
        kept.append(statement)
if not dropped:
    sys.exit(f"spare_distance_drop: no spare matched in {args.source}")

# Rewritten COMPONENTS
body = "".join(kept)
if not body.endswith("\n"):
    body += "\n"
head = text[:section.start()]
tail = text[section.start(5):]

# Net connections of the dropped cells go too, so the copy still reads.
connection = re.compile(r"\(\s*(spare_\S+)\s+\S+\s*\)")
tail = connection.sub(lambda match: "" if match.group(1) in dropped else match.group(0), tail)

with open(args.target, "w") as handle:
    handle.write(head + section.group(1) + str(len(kept)) + section.group(3) + body + tail)
print(f"spare_distance_drop: {args.target} has {len(dropped)} spares fewer, {len(kept)} components")
