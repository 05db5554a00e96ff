#!/usr/bin/env python3
# ============================================================================
# spare_distance_drop.py
# DEF copy with some spare cells removed
# ============================================================================
#
# Usage: $PYTHON_EXE tests/cases/spare_distance_drop.py SOURCE.def TARGET.def
#            (--window X0 Y0 X1 Y1 [--keep X Y] | --around X Y --radius R
#             | --kind MASTER)
#
# The window is in um and takes the spares whose origin lies in it. With
# --keep it takes whole groups, those whose spares lie in it on average, and
# the one of them nearest to X Y stays. --around takes the group whose
# spares lie nearest to X Y on average, and drops every other group within
# R um of it (Manhattan, between the groups' mean places), so the cells
# beside that group keep it as their nearest spares and lose their second
# group, wherever the layout put the groups.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--window", type=float, nargs=4)
choice.add_argument("--kind")
choice.add_argument("--around", type=float, nargs=2)
parser.add_argument("--keep", type=float, nargs=2)
parser.add_argument("--radius", type=float)
args = parser.parse_args()
if args.keep and not args.window:
    sys.exit("spare_distance_drop: --keep needs --window")
if (args.around is None) != (args.radius is None):
    sys.exit("spare_distance_drop: --around and --radius go together")

text = open(args.source).read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
section = re.search(r"^(\s*COMPONENTS\s+)(\d+)(\s*;)(.*?)(^\s*END\s+COMPONENTS)", text, flags=re.S | re.M)
if not units or not section:
    sys.exit(f"spare_distance_drop: no UNITS or COMPONENTS in {args.source}")
scale = float(units.group(1))

# Spares to drop
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
statements = re.findall(r"[^;]*;", section.group(4))
places = {}
for statement in statements:
    fields = statement.split()
    name = fields[1].replace("\\", "") if len(fields) > 2 else ""
    place = placement.search(statement)
    if name.startswith("spare_") and place:
        places[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)


def in_window(point):
    x0, y0, x1, y1 = args.window
    return x0 <= point[0] <= x1 and y0 <= point[1] <= y1


def spare_groups():
    groups = {}
    for name, point in places.items():
        group = re.match(r"^(spare_\d+)_", name)
        if not group:
            sys.exit(f"spare_distance_drop: {name} names no group")
        groups.setdefault(group.group(1), []).append((name, point))
    middles = {group: tuple(sum(point[axis] for _, point in members) / len(members) for axis in (0, 1))
               for group, members in groups.items()}
    return groups, middles


kept_group = None
if args.kind:
    inside = set()
elif args.around:
    groups, middles = spare_groups()
    if not middles:
        sys.exit(f"spare_distance_drop: no spare group in {args.source}")
    kept_group = min(middles, key=lambda group: abs(middles[group][0] - args.around[0])
                     + abs(middles[group][1] - args.around[1]))
    centre = middles[kept_group]
    taken = [group for group, middle in middles.items() if group != kept_group
             and abs(middle[0] - centre[0]) + abs(middle[1] - centre[1]) <= args.radius]
    if not taken:
        sys.exit(f"spare_distance_drop: no group within {args.radius} um of {kept_group}")
    inside = {name for group in taken for name, _ in groups[group]}
elif not args.keep:
    inside = {name for name, point in places.items() if in_window(point)}
else:
    groups = {}
    for name, point in places.items():
        group = re.match(r"^(spare_\d+)_", name)
        if not group:
            sys.exit(f"spare_distance_drop: {name} names no group")
        groups.setdefault(group.group(1), []).append((name, point))
    middles = {group: tuple(sum(point[axis] for _, point in members) / len(members) for axis in (0, 1))
               for group, members in groups.items()}
    taken = [group for group, middle in middles.items() if in_window(middle)]
    if not taken:
        sys.exit(f"spare_distance_drop: no group in the window of {args.source}")
    kept_group = min(taken, key=lambda group: abs(middles[group][0] - args.keep[0])
                     + abs(middles[group][1] - args.keep[1]))
    inside = {name for group in taken if group != kept_group for name, _ in groups[group]}

kept = []
dropped = set()
for statement in statements:
    fields = statement.split()
    name = fields[1].replace("\\", "") if len(fields) > 2 else ""
    drop = False
    if name.startswith("spare_"):
        if args.kind:
            drop = fields[2] == args.kind
        else:
            drop = name in inside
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
kept_text = f", {kept_group} kept" if kept_group else ""
print(f"spare_distance_drop: {args.target} has {len(dropped)} spares fewer{kept_text}, {len(kept)} components")
