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
    fills = []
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
            fills.append((x, y, x + width, y + height))
            continue
        centres.append((x + width / 2, y + height / 2))

    rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in row.groups())
        rows.append((x / scale, y / scale, (x + across * max(step_x, 1)) / scale, (y + (up - 1) * step_y) / scale))
    return die, blocks, np.array(centres), np.array(fills).reshape(-1, 4), np.array(rows).reshape(-1, 4)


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


# ----------------------------------------------------------------------------
# Double coverage
# ----------------------------------------------------------------------------

# Cells of one group and their count
GROUP = {"sg13g2_inv_1": 1, "sg13g2_buf_2": 1, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1,
         "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_sdfrbpq_1": 2,
         "sg13g2_buf_4": 1, "sg13g2_tielo": 2, "sg13g2_tiehi": 1}

# Signs of x and y whose largest sums give a set's farthest Manhattan reach
SIGNS = np.array([[1, 1], [1, -1], [-1, 1], [-1, -1]])


def window_sum(points, weights, die, size=2.0):
    """Function summing the weights of the points that lie within a square
    of half side half around each centre."""
    columns = int(np.ceil((die[2] - die[0]) / size)) + 1
    lines = int(np.ceil((die[3] - die[1]) / size)) + 1
    grid = np.zeros((columns, lines))
    if len(points):
        index = np.floor((points - die[:2]) / size).astype(np.int64)
        np.add.at(grid, (index[:, 0], index[:, 1]), weights)
    total = np.pad(grid.cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))

    def inside(centres, half):
        low = np.floor((centres - half - die[:2]) / size).astype(np.int64)
        high = np.floor((centres + half - die[:2]) / size).astype(np.int64)
        low[:, 0] = np.clip(low[:, 0], 0, columns)
        high[:, 0] = np.clip(high[:, 0], 0, columns)
        low[:, 1] = np.clip(low[:, 1], 0, lines)
        high[:, 1] = np.clip(high[:, 1], 0, lines)
        return (total[high[:, 0], high[:, 1]] - total[low[:, 0], high[:, 1]]
                - total[high[:, 0], low[:, 1]] + total[low[:, 0], low[:, 1]])
    return inside


def room_for(fills, die, widest, half, need):
    """Function telling which points have free area, and free runs as wide as
    the widest spare, within a square of half side half. Fill cells that abut
    in a row form one run once the fill is removed."""
    fills = fills[np.lexsort((fills[:, 0], fills[:, 1]))]
    starts = np.ones(len(fills), dtype=bool)
    starts[1:] = (fills[1:, 1] != fills[:-1, 1]) | (fills[1:, 0] > fills[:-1, 2] + 1e-3)
    first = np.nonzero(starts)[0]
    last = np.append(first[1:], len(fills)) - 1
    runs = np.column_stack([fills[first, 0], fills[first, 1], fills[last, 2], fills[last, 3]])
    slots = np.floor((runs[:, 2] - runs[:, 0]) / widest + 1e-6).astype(np.int64)
    owner = np.repeat(np.arange(len(runs)), slots)
    step = np.arange(len(owner)) - np.repeat(np.cumsum(slots) - slots, slots)
    slot_points = np.column_stack([runs[owner, 0] + widest * (step + 0.5), (runs[owner, 1] + runs[owner, 3]) / 2])
    area = window_sum((fills[:, :2] + fills[:, 2:]) / 2, np.prod(fills[:, 2:] - fills[:, :2], axis=1), die)
    wide = window_sum(slot_points, np.ones(len(slot_points)), die)
    return lambda points: (area(points, half) >= need[0]) & (wide(points, half) >= need[1])


def on_rows(points, rows, blocks):
    """Places on a row and off every block."""
    pitch = np.diff(np.unique(rows[:, 1])).min() if len(rows) > 1 else 0.0
    inside = np.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in rows:
        inside |= ((points[:, 0] >= x0) & (points[:, 0] <= x1) &
                   (points[:, 1] >= y0) & (points[:, 1] < y1 + pitch))
    for x0, y0, x1, y1 in blocks:
        inside &= ~((points[:, 0] >= x0) & (points[:, 0] <= x1) &
                    (points[:, 1] >= y0) & (points[:, 1] <= y1))
    return inside


def bin_reach(cells, size):
    """Largest signed sums of the cells of each occupied bin."""
    keys = np.floor(cells / size).astype(np.int64)
    _, inverse = np.unique(keys, axis=0, return_inverse=True)
    inverse = inverse.ravel()
    extremes = np.full((inverse.max() + 1, 4), -np.inf)
    for column, (sign_x, sign_y) in enumerate(SIGNS):
        np.maximum.at(extremes[:, column], inverse, sign_x * cells[:, 0] + sign_y * cells[:, 1])
    return extremes


def reached(places, extremes, radius):
    """Bins that each place reaches whole within radius."""
    lists = []
    for start in range(0, len(places), 256):
        part = places[start:start + 256]
        farthest = (extremes[None, :, :] - (part @ SIGNS.T)[:, None, :]).max(axis=2)
        lists += [np.nonzero(row <= radius)[0] for row in farthest]
    return lists


def strip_seeds(points, radius, cover):
    """One line along a strip, each end point reached by cover groups."""
    low = points.min(axis=0)
    high = points.max(axis=0)
    span = high - low
    long_axis = int(span[1] > span[0])
    short_axis = 1 - long_axis
    half = radius - span[short_axis] / 2
    count = int(np.ceil(cover * span[long_axis] / (2 * half))) + cover - 1
    seeds = np.zeros((count, 2))
    seeds[:, long_axis] = np.linspace(low[long_axis], high[long_axis], count) if count > 1 else low[long_axis]
    seeds[:, short_axis] = (low[short_axis] + high[short_axis]) / 2
    return seeds


def grid_seeds(points, radius, size):
    """Square grid of pitch R, on which Manhattan circles of radius R cover
    the plane twice, at the offset that needs the fewest places."""
    low = points.min(axis=0)
    high = points.max(axis=0)
    best = None
    steps = np.arange(0.0, radius, size * 2)
    for x0 in steps:
        for y0 in steps:
            kept = []
            for x in np.arange(low[0] + x0 - radius, high[0] + radius, radius):
                for y in np.arange(low[1] + y0 - radius, high[1] + radius, radius):
                    if manhattan(points, (x, y)).min() <= radius:
                        kept.append(np.clip((x, y), low, high))
            if best is None or len(kept) < len(best):
                best = kept
    return np.array(best)


class Cover:
    """Group places that reach every bin of cells within radius cover times."""

    def __init__(self, places, reach, bins, cover, spacing, cramped):
        self.places = places
        self.cramped = cramped
        self.reach = reach
        self.cover = cover
        self.spacing = spacing
        owners = np.concatenate([np.full(len(bins_of), index) for index, bins_of in enumerate(reach)])
        members = np.concatenate(reach)
        order = np.argsort(members, kind="stable")
        self.owners = owners[order]
        self.starts = np.searchsorted(members[order], np.arange(bins + 1))
        self.count = np.zeros(bins, dtype=np.int64)
        self.chosen = []

    def places_of(self, bin_index):
        return self.owners[self.starts[bin_index]:self.starts[bin_index + 1]]

    def crowded(self, index, others):
        if self.cramped[index]:
            return True
        if not others:
            return False
        return bool((np.abs(self.places[others] - self.places[index]).max(axis=1) < self.spacing).any())

    def add(self, index):
        self.chosen.append(index)
        self.count[self.reach[index]] += 1

    def remove(self, index):
        self.chosen.remove(index)
        self.count[self.reach[index]] -= 1

    def fill(self):
        """Greedy: the place that reaches the most bins still short of cover.
        Places without room, or closer than the spacing to a chosen one, are
        taken only where nothing else is left."""
        short = self.count < self.cover
        gain = np.array([np.count_nonzero(short[bins_of]) for bins_of in self.reach], dtype=float)
        crowded = self.cramped.copy()
        for index in self.chosen:
            crowded |= np.abs(self.places - self.places[index]).max(axis=1) < self.spacing
            gain[index] = -1
        while short.any():
            best = int(np.where(crowded, -1, gain).argmax())
            if crowded[best] or gain[best] <= 0:
                best = int(gain.argmax())
                if gain[best] <= 0:
                    return False
            before = short[self.reach[best]].copy()
            self.add(best)
            now_full = self.reach[best][before & (self.count[self.reach[best]] >= self.cover)]
            short[now_full] = False
            for bin_index in now_full:
                gain[self.places_of(bin_index)] -= 1
            crowded |= np.abs(self.places - self.places[best]).max(axis=1) < self.spacing
            gain[best] = -1
        return True

    def prune(self):
        """Drop every place whose bins are all reached more than cover times."""
        changed = True
        while changed:
            changed = False
            for index in sorted(self.chosen, key=lambda index: len(self.reach[index])):
                if (self.count[self.reach[index]] > self.cover).all():
                    self.remove(index)
                    changed = True

    def merge(self, reach_limit):
        """Replace two places by one wherever one place reaches what they leave short."""
        merged = True
        while merged:
            merged = False
            for first in list(self.chosen):
                for second in list(self.chosen):
                    if second <= first or first not in self.chosen or second not in self.chosen:
                        continue
                    if np.abs(self.places[first] - self.places[second]).sum() > reach_limit:
                        continue
                    count = self.count.copy()
                    count[self.reach[first]] -= 1
                    count[self.reach[second]] -= 1
                    lack = self.cover - count
                    if (lack > 1).any():
                        continue
                    short = np.nonzero(lack > 0)[0]
                    others = [index for index in self.chosen if index not in (first, second)]
                    choice = None
                    if len(short):
                        hits = np.bincount(np.concatenate([self.places_of(bin_index) for bin_index in short]),
                                           minlength=len(self.places))
                        options = [index for index in np.nonzero(hits == len(short))[0]
                                   if not self.crowded(index, others)]
                        if not options:
                            continue
                        choice = max(options, key=lambda index: len(self.reach[index]))
                    self.remove(first)
                    self.remove(second)
                    if choice is not None:
                        self.add(int(choice))
                    merged = True


def plan_cover(extremes, candidates, reach, cramped, seeds, radius, cover, spacing):
    """Seeds first, then the greedy fill, pruning and merging of pairs."""
    places = np.vstack([candidates, seeds]) if len(seeds) else candidates
    reach = reach + reached(seeds, extremes, radius)
    cramped = np.concatenate([cramped, np.zeros(len(seeds), dtype=bool)])
    plan = Cover(places, reach, len(extremes), cover, spacing, cramped)
    for index in range(len(candidates), len(places)):
        if not plan.crowded(index, plan.chosen):
            plan.add(index)
    if not plan.fill():
        return None
    plan.prune()
    plan.merge(4 * radius)
    return places[plan.chosen]


def cover_anchors(args, die, blocks, cells, fills, rows, sizes):
    # Room for the given number of groups, in area and in runs that take
    # the widest spare, the flop
    if not len(fills):
        sys.exit(f"spare_anchors: {args.def_path} holds no fill, so its free sites are unknown")
    group_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in GROUP.items())
    widest = max(GROUP, key=lambda master: sizes[master][0])
    roomy = room_for(fills, np.array(die), sizes[widest][0], args.spacing,
                     (args.room * group_area, args.room * GROUP[widest]))

    # Candidate places on a grid of bins. A place without room is kept for
    # cells that no other place reaches.
    xs = np.arange(die[0] + args.bin / 2, die[2], args.bin)
    ys = np.arange(die[1] + args.bin / 2, die[3], args.bin)
    grid = np.stack(np.meshgrid(xs, ys, indexing="ij"), axis=-1).reshape(-1, 2)
    candidates = grid[on_rows(grid, rows, blocks)]
    if not len(candidates):
        sys.exit("spare_anchors: no place on a row")
    cramped = ~roomy(candidates)

    # Seeds from the regions, as for a single cover. A seed without room
    # moves to the nearest place with room.
    keys = np.floor(cells / args.bin).astype(np.int64)
    seeds = []
    for members in find_regions(keys, args.gap / args.bin):
        if len(members) < args.stray:
            continue
        points = cells[members]
        span = np.ptp(points, axis=0)
        if span.min() / 2 < args.radius * 0.75:
            seeds.append(strip_seeds(points, args.radius, args.cover))
        else:
            seeds.append(grid_seeds(points, args.radius, args.bin))
    seeds = np.vstack(seeds) if seeds else np.zeros((0, 2))
    spacious = candidates[~cramped] if (~cramped).any() else candidates
    for index in np.nonzero(~(on_rows(seeds, rows, blocks) & roomy(seeds)))[0]:
        seeds[index] = spacious[manhattan(spacious, seeds[index]).argmin()]

    # The plan from the seeds and the plan from the greedy fill alone; the
    # one with fewer groups is kept
    extremes = bin_reach(cells, args.bin)
    reach = reached(candidates, extremes, args.radius)
    plans = {}
    for name, start in (("regions", seeds), ("greedy", np.zeros((0, 2)))):
        plans[name] = plan_cover(extremes, candidates, reach, cramped, start, args.radius, args.cover, args.spacing)
    if any(plan is None for plan in plans.values()):
        sys.exit(f"spare_anchors: no plan reaches every cell with {args.cover} groups")
    print("spare_anchors: " + ", ".join(f"{name} plan {len(plan)} groups" for name, plan in plans.items()))
    anchors = min(plans.values(), key=len)

    # A group that serves more cells than allowed gets a neighbour at the
    # middle of the far half of its cells
    while True:
        distance = np.abs(cells[:, None, 0] - anchors[None, :, 0]) + np.abs(cells[:, None, 1] - anchors[None, :, 1])
        nearest = distance.argmin(axis=1)
        served = np.bincount(nearest, minlength=len(anchors))
        worst = served.argmax()
        if served[worst] <= args.cells_per_group:
            break
        members = cells[nearest == worst]
        far = members[manhattan(members, anchors[worst]) >= np.median(manhattan(members, anchors[worst]))]
        anchors = np.vstack([anchors, spacious[manhattan(spacious, np.median(far, axis=0)).argmin()]])
    return anchors


def single_anchors(args, cells):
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
    return anchors_array


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, required=True, help="planned reach of a group, um")
    parser.add_argument("--cells-per-group", type=int, required=True)
    parser.add_argument("--cover", type=int, choices=(1, 2), default=1,
                        help="groups in reach of every cell")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--gap", type=float, default=40.0, help="largest gap inside one region, um")
    parser.add_argument("--stray", type=int, default=100, help="fewest cells of a region")
    parser.add_argument("--spacing", type=float, default=20.0,
                        help="least distance between group places, and half side of the square that holds "
                             "their room, um (cover 2)")
    parser.add_argument("--room", type=float, default=1.0,
                        help="free area within that square, in groups (cover 2)")
    parser.add_argument("--out", required=True, help="Tcl list of group places")
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    die, blocks, cells, fills, rows = read_cells(args.def_path, sizes, classes)
    if len(cells) == 0:
        sys.exit("spare_anchors: no standard cell")
    if args.cover == 1:
        anchors_array = single_anchors(args, cells)
    else:
        anchors_array = cover_anchors(args, die, blocks, cells, fills, rows, sizes)

    distance = np.abs(cells[:, None, 0] - anchors_array[None, :, 0]) + \
               np.abs(cells[:, None, 1] - anchors_array[None, :, 1])
    ranked = np.sort(distance, axis=1)
    reach = ranked[:, 0].max()
    served = np.bincount(distance.argmin(axis=1), minlength=len(anchors_array))
    order = np.lexsort((anchors_array[:, 0], -anchors_array[:, 1]))
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_anchors.py from %s\n" % args.def_path)
        handle.write("set spare_anchors {\n")
        for index in order:
            handle.write("    {%.2f %.2f %d}\n" % (anchors_array[index][0], anchors_array[index][1], served[index]))
        handle.write("}\n")
    second = ""
    if args.cover == 2:
        second = f", to a second group place {ranked[:, 1].max():.1f} um"
    print(f"spare_anchors: {len(anchors_array)} groups for {len(cells)} cells, "
          f"largest distance to a group place {reach:.1f} um{second}, "
          f"{served.min()} to {served.max()} cells a group")


if __name__ == "__main__":
    main()
