#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py
# TopMetal2 spacing of wide parallel lines
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/check_tm2_spacing.py --map LAYERS.map
#            (--gds FILE.gds | --def FILE.def --lef TECH.lef [--lef CELLS.lef]...)
#            [--top NAME] [--layer-name TopMetal2]

import argparse
import sys

import klayout.db as db

# TM2.bR
MIN_SPACE_UM = 5.0
WIDE_UM      = 5.0
RUN_UM       = 50.0

# Pairs are gathered out to this distance, so a clean layout still reports
# its closest wide pair.
REPORT_UM = 20.0


def fail(message):
    print(f"tm2_spacing: FAIL: {message}")
    sys.exit(1)


def drawing_layer(map_path, name):
    """GDS layer and datatype of the layer's routing shapes in the kit's map."""
    try:
        with open(map_path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read layer map {map_path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"no NET entry for {name} in {map_path}")


def probe_inside(edge, region, depth):
    """True where a strip of the given depth beside the edge lies in the region."""
    dx = edge.p2.x - edge.p1.x
    dy = edge.p2.y - edge.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return False
    for side in (1, -1):
        nx = round(side * dy * depth / length)
        ny = round(-side * dx * depth / length)
        strip = db.Polygon([edge.p1, edge.p2,
                            db.Point(edge.p2.x + nx, edge.p2.y + ny),
                            db.Point(edge.p1.x + nx, edge.p1.y + ny)])
        if (db.Region(strip) - region).is_empty():
            return True
    return False


def run_length(first, second):
    """Length over which two edges face each other."""
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    ux, uy = dx / length, dy / length
    first_span = sorted((first.p1.x * ux + first.p1.y * uy, first.p2.x * ux + first.p2.y * uy))
    second_span = sorted((second.p1.x * ux + second.p1.y * uy, second.p2.x * ux + second.p2.y * uy))
    return max(0.0, min(first_span[1], second_span[1]) - max(first_span[0], second_span[0]))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layer-name", default="TopMetal2")
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    # Layout
    layer_number, datatype = drawing_layer(args.map, args.layer_name)
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    path = args.gds
    if args.def_file:
        # Routing and special nets of the DEF through the same map
        if not args.lef:
            fail("a DEF needs --lef with the technology LEF")
        path = args.def_file
        options.lefdef_config.map_file = args.map
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.read_lef_with_def = False
    try:
        layout.read(path, options)
    except Exception as error:
        fail(f"cannot read {path}: {error}")

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {path}, give --top")
        top = tops[0]

    layer_index = layout.find_layer(layer_number, datatype)
    if layer_index is None:
        fail(f"no {args.layer_name} ({layer_number}/{datatype}) layer in {path}")
    lines = db.Region(top.begin_shapes_rec(layer_index))
    lines.merge()
    if lines.is_empty():
        fail(f"no {args.layer_name} ({layer_number}/{datatype}) shape under {top.name}")

    dbu = layout.dbu
    print(f"tm2_spacing: {path}, top {top.name}, {args.layer_name} {layer_number}/{datatype}, "
          f"{lines.count()} merged shapes")

    # Facing edge pairs
    # The projection metric keeps only the parts of two edges that face each
    # other, and its minimum projection drops short runs before the exact
    # run length is taken below.
    wide_depth = int(round(WIDE_UM / dbu)) + 1
    min_run = int(round(RUN_UM / dbu)) + 1
    pairs = lines.space_check(int(round(REPORT_UM / dbu)), False, db.Region.Projection,
                              None, min_run, None)

    # Wide lines that run side by side
    checked = []
    for pair in pairs.each():
        if run_length(pair.first, pair.second) * dbu <= RUN_UM:
            continue
        if not (probe_inside(pair.first, lines, wide_depth) or probe_inside(pair.second, lines, wide_depth)):
            continue
        checked.append((pair.distance() * dbu, pair))

    checked.sort(key=lambda item: item[0])
    violations = [item for item in checked if item[0] < MIN_SPACE_UM]

    # Results
    if checked:
        worst = f"{checked[0][0]:.3f} um"
    else:
        worst = f"none within {REPORT_UM:.1f} um"
    print(f"tm2_spacing: {len(checked)} wide parallel pairs with a run over {RUN_UM:.0f} um, "
          f"closest {worst}")
    print(f"tm2_spacing: {len(violations)} violation{'' if len(violations) == 1 else 's'} below {MIN_SPACE_UM:.3f} um")
    for distance, pair in violations[:args.list]:
        box = pair.bbox()
        print(f"  {distance:8.3f} um  run {run_length(pair.first, pair.second) * dbu:9.3f} um  "
              f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if violations:
        fail(f"{len(violations)} TopMetal2 pairs closer than {MIN_SPACE_UM:.1f} um")
    print("tm2_spacing: PASS")


if __name__ == "__main__":
    main()
