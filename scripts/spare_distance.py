#!/usr/bin/env python3
# ============================================================================
# spare_distance.py
# Distance from every standard cell to its nearest spares
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/spare_distance.py --def FINAL.def --lef CELLS.lef
#            [--lef MACROS.lef]... --kind MASTER [--kind MASTER]...
#            [--limit UM] [--report REPORT.txt] [--used USED.txt]
#
# Spares named in USED.txt, one a line, carry logic and count as standard
# cells.
#
# Distances are Manhattan, cell centre to cell centre, in um. A spare's group
# is the start of its name (spare_07 of spare_07_mux2), and every cell must
# reach a spare of each kind in two groups.

import argparse
import re
import sys

import numpy

SPARE_PREFIX = "spare_"
SPARE_GROUP  = re.compile(r"^(spare_\d+)_")

# Cells that hold no logic
IDLE_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
IDLE_CLASS  = {"SPACER", "WELLTAP", "ANTENNACELL"}

# DEF orientations
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Elements of one distance block
BLOCK_ELEMENTS = 4_000_000

report_lines = []


def say(text):
    print(text)
    report_lines.append(text)


def finish(report, failures):
    for failure in failures:
        say(f"spare_distance: FAIL: {failure}")
    if not failures:
        say("spare_distance: PASS")
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


def read_lefs(paths):
    """Class and size of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    depth = 0
                    macros[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif fields[0] in ("PIN", "PORT", "OBS"):
                    depth += 1
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
                elif fields[0] == "END" and depth:
                    depth -= 1
                elif depth:
                    continue
                elif fields[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = [field for field in fields[1:] if field != ";"]
                elif fields[0] == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
                    macros[name]["size"] = (float(fields[1]), float(fields[3]))
    return macros


def read_components(path):
    """Units and (name, master, x, y, orientation) of every component."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    scale = float(units.group(1))

    # Statements may span lines, so split on the semicolon.
    components = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"unreadable component: {' '.join(fields[:8])}")
        name = fields[1].replace("\\", "")
        master = fields[2]
        place = None
        for index, field in enumerate(fields):
            if field in ("PLACED", "FIXED", "COVER") and index > 0 and fields[index - 1] == "+":
                try:
                    if fields[index + 1] != "(" or fields[index + 4] != ")" or fields[index + 5] not in ORIENTATIONS:
                        raise ValueError
                    place = (int(fields[index + 2]) / scale, int(fields[index + 3]) / scale, fields[index + 5])
                except (IndexError, ValueError):
                    raise ValueError(f"unreadable placement of {name}: {' '.join(fields[:12])}")
                break
        components.append((name, master, place))

    declared = int(section.group(1))
    if declared != len(components):
        raise ValueError(f"COMPONENTS declares {declared} and holds {len(components)}")
    return components


def centre(place, size):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest(cells, spares, groups):
    """Distance from every cell to its nearest spare and to the nearest spare
    of another group, with the index of each spare."""
    block = max(1, BLOCK_ELEMENTS // len(spares))
    first = numpy.empty(len(cells))
    second = numpy.full(len(cells), numpy.inf)
    first_index = numpy.empty(len(cells), dtype=numpy.int64)
    second_index = numpy.full(len(cells), -1, dtype=numpy.int64)
    for start in range(0, len(cells), block):
        part = cells[start:start + block]
        rows = numpy.arange(len(part))
        span = (numpy.abs(part[:, 0, None] - spares[None, :, 0])
                + numpy.abs(part[:, 1, None] - spares[None, :, 1]))
        index = span.argmin(axis=1)
        first_index[start:start + block] = index
        first[start:start + block] = span[rows, index]
        other = numpy.where(groups[None, :] == groups[index][:, None], numpy.inf, span)
        index = other.argmin(axis=1)
        reached = numpy.isfinite(other[rows, index])
        second_index[start:start + block] = numpy.where(reached, index, -1)
        second[start:start + block] = other[rows, index]
    return first, first_index, second, second_index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kind", action="append", required=True)
    parser.add_argument("--limit", type=float, default=250.0)
    parser.add_argument("--report")
    parser.add_argument("--used")
    args = parser.parse_args()

    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                used = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            finish(args.report, [f"cannot read the used spares: {error}"])
        if not used:
            finish(args.report, [f"{args.used} names no spare"])

    # Cell library
    try:
        macros = read_lefs(args.lef)
    except OSError as error:
        finish(args.report, [f"cannot read LEF: {error}"])
    standard = {name for name, macro in macros.items()
                if macro["class"] and macro["class"][0] == "CORE"
                and not IDLE_CLASS.intersection(macro["class"][1:])
                and not IDLE_MASTER.match(name)}

    # Placed components
    try:
        components = read_components(args.def_path)
    except (OSError, ValueError) as error:
        finish(args.report, [f"cannot parse {args.def_path}: {error}"])

    failures = []
    unknown = sorted({master for _, master, _ in components if master not in macros})
    if unknown:
        failures.append(f"{len(unknown)} masters in no LEF: {' '.join(unknown[:5])}")
    unsized = sorted({master for _, master, _ in components
                      if master in macros and macros[master]["size"] is None})
    if unsized:
        failures.append(f"{len(unsized)} masters without SIZE: {' '.join(unsized[:5])}")
    if failures:
        finish(args.report, failures)

    cell_names = []
    cell_points = []
    spares = {}
    unplaced = []
    for name, master, place in components:
        is_spare = name.startswith(SPARE_PREFIX) and name not in used
        if not is_spare and master not in standard:
            continue
        if place is None:
            unplaced.append(name)
            continue
        point = centre(place, macros[master]["size"])
        if is_spare:
            spares.setdefault(master, []).append((name, point))
        else:
            cell_names.append(name)
            cell_points.append(point)
    if unplaced:
        finish(args.report, [f"{len(unplaced)} cells not placed: {' '.join(unplaced[:5])}"])
    ungrouped = [name for group in spares.values() for name, _ in group if not SPARE_GROUP.match(name)]
    if ungrouped:
        finish(args.report, [f"{len(ungrouped)} spares name no group: {' '.join(ungrouped[:5])}"])
    if not cell_points:
        finish(args.report, [f"no standard cell in {args.def_path}"])
    cells = numpy.array(cell_points)

    say(f"spare_distance: {args.def_path}")
    say(f"spare_distance: {len(cells)} standard cells, {sum(len(group) for group in spares.values())} spares, "
        f"limit {args.limit:.1f} um")
    say("")

    # Nearest spare of each kind, and nearest in a second group
    say("first:  largest distance from a cell to its nearest spare of the kind")
    say("second: largest distance from a cell to the nearest spare of the kind in another group,")
    say("        at the worst cell, with the two spares that it reaches")
    say("")
    header = (f"{'kind':<18} {'spares':>6} {'groups':>6} {'first um':>9} {'second um':>9}  {'worst cell':<40} "
              f"{'x um':>9} {'y um':>9}  spares reached")
    say(header)
    say("-" * len(header))
    for kind in args.kind:
        found = spares.get(kind, [])
        if not found:
            say(f"{kind:<18} {0:>6} {0:>6} {'-':>9} {'-':>9}  {'-':<40} {'-':>9} {'-':>9}  -")
            failures.append(f"no spare of kind {kind}")
            continue
        names = [name for name, _ in found]
        points = numpy.array([point for _, point in found])
        group_names, groups = numpy.unique([SPARE_GROUP.match(name).group(1) for name in names], return_inverse=True)
        first, first_index, second, second_index = nearest(cells, points, groups.ravel())
        worst = int(second.argmax())
        x, y = cells[worst]
        reached = names[first_index[worst]]
        if second_index[worst] >= 0:
            reached += ", " + names[second_index[worst]]
        second_text = f"{second[worst]:.1f}" if numpy.isfinite(second[worst]) else "-"
        say(f"{kind:<18} {len(found):>6} {len(group_names):>6} {first.max():>9.1f} {second_text:>9}  "
            f"{cell_names[worst]:<40} {x:>9.2f} {y:>9.2f}  {reached}")

        far = int(first.argmax())
        if first[far] > args.limit:
            failures.append(f"{kind}: {cell_names[far]} is {first[far]:.1f} um from the nearest spare, "
                            f"over {args.limit:.1f} um")
        if not numpy.isfinite(second[worst]):
            failures.append(f"{kind}: every spare is in one group, {group_names[0]}")
        elif second[worst] > args.limit:
            failures.append(f"{kind}: {cell_names[worst]} is {second[worst]:.1f} um from a spare of a second group, "
                            f"over {args.limit:.1f} um")

    other = sorted(set(spares) - set(args.kind))
    if other:
        say("")
        say("spares of kinds not required: " + ", ".join(f"{kind} {len(spares[kind])}" for kind in other))
    say("")
    finish(args.report, failures)


if __name__ == "__main__":
    main()
