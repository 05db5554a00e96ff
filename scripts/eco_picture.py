#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of the cells that an ECO added
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/eco_picture.py --def FINAL.def --lef CELLS.lef
#            --added ADDED.txt --area X0 Y0 X1 Y1 --out PICTURE.png
#
# Every placed cell in the area is drawn as its outline, the added ones
# filled, the new flops apart from the other added cells. Fill cells are
# left out. The area is in um.

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

FLOP = re.compile(r"^sg13g2_s?df")


def cell_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        sys.exit(f"eco_picture: no COMPONENTS in {path}")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(section.group(1)):
        name, master, x, y, orientation = match.groups()
        yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--area", type=float, nargs=4, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    added = {line.strip().replace("\\", "") for line in open(args.added) if line.strip()}
    x0, y0, x1, y1 = args.area

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("standing", "added", "flop"))}
    counts = {"standing": 0, "added": 0, "flop": 0}
    found = set()
    for name, master, x, y, orientation in components(args.def_path):
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        kind = "standing"
        if name in added:
            kind = "flop" if FLOP.match(master) else "added"
            found.add(name)
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1
    if len(found) != len(added):
        sys.exit(f"eco_picture: {len(added) - len(found)} added cells are not placed in the area")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = {"standing": ("#b0b0b0", 0, 1), "added": ("#1f5fd0", 0, 0), "flop": ("#d02020", 0, 0)}
    for kind, (color, pattern, frame_only) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind)}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if frame_only else pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.pixels * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.pixels, height)
    print(f"eco_picture: {args.out}: {counts['flop']} new flops and {counts['added']} other added cells "
          f"among {counts['standing']} standing cells in ({x0}, {y0}) to ({x1}, {y1}) um")


if __name__ == "__main__":
    main()
