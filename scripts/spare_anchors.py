#!/usr/bin/env python3
# ============================================================================
# spare_anchors.py
# Places of the spare cell groups on a routed layout
# ============================================================================

import argparse
import re
import sys

import numpy as np


def read_sizes(lef_paths):
    sizes = {}
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_cells(def_path, sizes, classes):
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"spare_anchors: {def_path} has no units, die area or components")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    centres = []
    blocks = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in sizes:
            sys.exit(f"spare_anchors: no LEF size for {master}")
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not placed:
            sys.exit(f"spare_anchors: component {name} is not placed")
        x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
        width, height = sizes[master]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if classes.get(master) == "BLOCK":
            blocks.append((x, y, x + width, y + height))
            continue
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        centres.append((x + width / 2, y + height / 2))
    return die, blocks, np.array(centres)


def find_regions(keys, gap):
    """Indices of the cells of each region of bins within gap bins of each other."""
    occupied = {}
    for index, key in enumerate(map(tuple, keys)):
        occupied.setdefault(key, []).append(index)
    reach = int(np.ceil(gap))
    seen = set()
    regions = []
    for start in sorted(occupied):
        if start in seen:
            continue
        seen.add(start)
        queue = [start]
        members = []
        while queue:
            key = queue.pop()
            members += occupied[key]
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    near = (key[0] + dx, key[1] + dy)
                    if near in occupied and near not in seen:
                        seen.add(near)
                        queue.append(near)
        regions.append(np.array(sorted(members)))
    return regions


def region_anchors(points, radius, size):
    """Group places that reach every point of one region within radius."""
    low = points.min(axis=0)
    high = points.max(axis=0)
    span = high - low
    long_axis = int(span[1] > span[0])
    short_axis = 1 - long_axis

    # A strip no wider than the reach takes one line of groups along its
    # middle, spaced so that the far corners stay within reach
    if span[short_axis] / 2 < radius * 0.75:
        pitch = 2 * (radius - span[short_axis] / 2)
        count = max(1, int(np.ceil(span[long_axis] / pitch)))
        step = span[long_axis] / count
        anchors = []
        for index in range(count):
            point = np.zeros(2)
            point[long_axis] = low[long_axis] + step * (index + 0.5)
            point[short_axis] = (low[short_axis] + high[short_axis]) / 2
            anchors.append(point)
        return anchors

    # A wider region takes a lattice: Manhattan circles of one radius tile
    # the plane with their centres on two square grids of pitch 2R, offset
    # by R. The offset that needs the fewest groups is taken, and a point off
    # the logic moves to the nearest cell.
    best = None
    steps = np.arange(0.0, 2 * radius, size * 2)
    for x0 in steps:
        for y0 in steps:
            kept = []
            for shift in (0.0, radius):
                for x in np.arange(low[0] + x0 + shift - 2 * radius, high[0] + 2 * radius, 2 * radius):
                    for y in np.arange(low[1] + y0 + shift - 2 * radius, high[1] + 2 * radius, 2 * radius):
                        gap = manhattan(points, (x, y))
                        if gap.min() <= radius:
                            place = (x, y) if gap.min() <= 2 * size else tuple(points[gap.argmin()])
                            kept.append(tuple(np.clip(place, low, high)))
            kept = sorted(set(kept))
            array = np.array(kept)
            reach = (np.abs(points[:, None, 0] - array[None, :, 0]) +
                     np.abs(points[:, None, 1] - array[None, :, 1])).min(axis=1).max()
            score = (reach > radius, len(kept), reach)
            if best is None or score < best[0]:
                best = (score, kept)
    return [np.array(point) for point in best[1]]


def manhattan(points, anchor):
    return np.abs(points[:, 0] - anchor[0]) + np.abs(points[:, 1] - anchor[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, required=True, help="planned reach of a group, um")
    parser.add_argument("--cells-per-group", type=int, required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--gap", type=float, default=40.0, help="largest gap inside one region, um")
    parser.add_argument("--stray", type=int, default=100, help="fewest cells of a region")
    parser.add_argument("--out", required=True, help="Tcl list of group places")
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    die, blocks, cells = read_cells(args.def_path, sizes, classes)
    if len(cells) == 0:
        sys.exit("spare_anchors: no standard cell")

    # Occupied bins, each at the mean of its cells
    keys = np.floor(cells / args.bin).astype(np.int64)
    bins, inverse, counts = np.unique(keys, axis=0, return_inverse=True, return_counts=True)
    bin_centres = np.zeros((len(bins), 2))
    np.add.at(bin_centres, inverse.ravel(), cells)
    bin_centres /= counts[:, None]

    # The logic falls into regions (the pipe's band, the top's spines and
    # channels), found as groups of occupied bins no more than a gap apart.
    regions = find_regions(keys, args.gap / args.bin)
    anchors = []
    strays = []
    for members in regions:
        if len(members) < args.stray:
            strays += list(members)
        else:
            anchors += region_anchors(cells[members], args.radius, args.bin)

    # Cells outside every region (the channel repeaters at the top) that no
    # group reaches take groups along their row, from the west
    strays = cells[sorted(strays)]
    while len(strays):
        if anchors:
            array = np.array(anchors)
            reach = (np.abs(strays[:, None, 0] - array[None, :, 0]) +
                     np.abs(strays[:, None, 1] - array[None, :, 1])).min(axis=1)
            strays = strays[reach > args.radius]
            if not len(strays):
                break
        first = strays[np.lexsort((strays[:, 1], strays[:, 0]))[0]]
        row = strays[(np.abs(strays[:, 1] - first[1]) <= args.gap) &
                     (strays[:, 0] <= first[0] + 2 * (args.radius - args.gap))]
        x = min(first[0] + args.radius - args.gap, row[:, 0].max())
        anchors.append(np.array([x, np.median(row[:, 1])]))

    # Density: a group that serves more cells than allowed is split in two
    # along its longer side
    while True:
        anchors_array = np.array(anchors)
        distance = np.abs(cells[:, None, 0] - anchors_array[None, :, 0]) + \
                   np.abs(cells[:, None, 1] - anchors_array[None, :, 1])
        nearest = distance.argmin(axis=1)
        served = np.bincount(nearest, minlength=len(anchors))
        worst = served.argmax()
        if served[worst] <= args.cells_per_group:
            break
        members = cells[nearest == worst]
        axis = int(np.ptp(members[:, 1]) > np.ptp(members[:, 0]))
        middle = np.median(members[:, axis])
        low = members[members[:, axis] <= middle]
        high = members[members[:, axis] > middle]
        anchors[worst] = np.median(low, axis=0)
        anchors.append(np.median(high, axis=0))

    # Cells that the splits left out of reach get a group of their own, half
    # way from their nearest group
    while True:
        anchors_array = np.array(anchors)
        distance = np.abs(cells[:, None, 0] - anchors_array[None, :, 0]) + \
                   np.abs(cells[:, None, 1] - anchors_array[None, :, 1])
        gap = distance.min(axis=1)
        far = gap.argmax()
        if gap[far] <= args.radius:
            break
        nearest = anchors_array[distance[far].argmin()]
        share = (gap[far] - args.radius * 0.5) / gap[far]
        anchors.append(nearest + (cells[far] - nearest) * share)
    reach = gap.max()
    served = np.bincount(distance.argmin(axis=1), minlength=len(anchors))
    order = np.lexsort((anchors_array[:, 0], -anchors_array[:, 1]))
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_anchors.py from %s\n" % args.def_path)
        handle.write("set spare_anchors {\n")
        for index in order:
            handle.write("    {%.2f %.2f %d}\n" % (anchors_array[index][0], anchors_array[index][1], served[index]))
        handle.write("}\n")
    print(f"spare_anchors: {len(anchors)} groups for {len(cells)} cells, "
          f"largest distance to a group place {reach:.1f} um, "
          f"{served.min()} to {served.max()} cells a group")


if __name__ == "__main__":
    main()
