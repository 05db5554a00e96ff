#!/usr/bin/env python3
# ============================================================================
# west_spine_bad.py
# DEF copy with chosen cells moved north or south
# ============================================================================
#
# Usage: $PYTHON_EXE tests/cases/west_spine_bad.py SOURCE.def TARGET.def OFFSET_UM
#            [PATTERN ...] [--names FILE]
#
# A pattern is a regular expression searched in the instance name without
# the DEF's backslashes. The names file holds exact instance names, one a
# line, as the floorplan check lists them. Every pattern and every listed
# name must match a placed component.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("offset", type=float)
parser.add_argument("patterns", nargs="*")
parser.add_argument("--names")
args = parser.parse_args()

patterns = [re.compile(pattern) for pattern in args.patterns]
names = set()
if args.names:
    names = {line.strip().replace("\\", "") for line in open(args.names) if line.strip()}
if not patterns and not names:
    sys.exit("west_spine_bad: no pattern and no names")

text = open(args.source).read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
if not units or not section:
    sys.exit(f"west_spine_bad: no UNITS or COMPONENTS in {args.source}")
offset = round(args.offset * int(units.group(1)))

# Moved placements
placement = re.compile(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*-?\d+\s+)(-?\d+)(\s*\))")
statement = re.compile(r"[^;]*;")
unused = set(patterns)
found = set()
moved = 0


def move(match):
    global moved
    fields = match.group(0).split()
    if len(fields) < 3 or fields[0] != "-":
        return match.group(0)
    name = fields[1].replace("\\", "")
    hits = [pattern for pattern in patterns if pattern.search(name)]
    if not hits and name not in names:
        return match.group(0)
    shifted, count = placement.subn(lambda place: place.group(1) + str(int(place.group(2)) + offset)
                                    + place.group(3), match.group(0))
    if count == 0:
        return match.group(0)
    unused.difference_update(hits)
    found.add(name)
    moved += 1
    return shifted


body = statement.sub(move, section.group(1))
if unused:
    sys.exit("west_spine_bad: no placed component matches " + ", ".join(pattern.pattern for pattern in unused))
missing = names - found
if missing:
    sys.exit(f"west_spine_bad: {len(missing)} listed names are no placed component, such as {sorted(missing)[0]}")

with open(args.target, "w") as handle:
    handle.write(text[:section.start(1)] + body + text[section.end(1):])
print(f"west_spine_bad: {args.target} has {moved} components moved by {args.offset:g} um")
