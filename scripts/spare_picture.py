#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Die picture with the spare cells highlighted
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/spare_picture.py --def FINAL.def --lef CELLS.lef
#            [--lef MACROS.lef]... --out PICTURE.png [--resolution UM_PER_PIXEL]

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from spare_distance import IDLE_MASTER, SPARE_PREFIX, read_components, read_lefs

SIZE_LIMIT = 300 * 1024

# Colours
STYLES = {
    "outline":  "#909090",
    "standard": "#3a3a3a",
    "spare":    "#ff3030",
}

# A spare is drawn at least this many pixels wide and tall, because a single
# cell is smaller than a pixel row at full-die scale.
MARK_PIXELS = 4


def fail(message):
    print(f"spare_picture: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--resolution", type=float, default=3.0)
    args = parser.parse_args()

    # Placed cells
    try:
        macros = read_lefs(args.lef)
        components = read_components(args.def_path)
        with open(args.def_path) as handle:
            text = handle.read(1 << 20)
    except (OSError, ValueError) as error:
        fail(f"cannot read the layout: {error}")
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not die or not units:
        fail(f"no DIEAREA in the head of {args.def_path}")
    x0, y0, x1, y1 = (int(value) / float(units.group(1)) for value in die.groups())

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("die")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLES)}
    counts = {"macro": 0, "standard": 0, "spare": 0}
    mark = MARK_PIXELS * args.resolution
    unknown = set()
    for name, master, place in components:
        if place is None or IDLE_MASTER.match(master):
            continue
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            unknown.add(master)
            continue
        x, y, orientation = place
        width, height = macro["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name.startswith(SPARE_PREFIX):
            top.shapes(layers["spare"]).insert(box.enlarged(max(0.0, mark - width) / 2, max(0.0, mark - height) / 2))
            counts["spare"] += 1
        elif macro["class"] and macro["class"][0] == "CORE":
            top.shapes(layers["standard"]).insert(box)
            counts["standard"] += 1
        else:
            for edge in db.DPolygon(box).each_edge():
                top.shapes(layers["outline"]).insert(edge)
            counts["macro"] += 1
    if unknown:
        fail(f"{len(unknown)} masters in no LEF: {' '.join(sorted(unknown)[:5])}")
    if counts["spare"] == 0:
        fail(f"no cell named {SPARE_PREFIX}* in {args.def_path}")
    for edge in db.DPolygon(db.DBox(x0, y0, x1, y1)).each_edge():
        top.shapes(layers["outline"]).insert(edge)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index, color in enumerate(STYLES.values()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(x0, y0, x1, y1).enlarged(2 * args.resolution, 2 * args.resolution)
    view.zoom_box(frame)
    width = int(round(frame.width() / args.resolution))
    height = int(round(frame.height() / args.resolution))
    view.save_image(args.out, width, height)

    size = os.path.getsize(args.out)
    if size >= SIZE_LIMIT:
        fail(f"{args.out} is {size} bytes, over 300 kB; raise --resolution")
    print(f"spare_picture: {args.out}: {counts['spare']} spares among {counts['standard']} standard cells "
          f"and {counts['macro']} macros, {width} x {height} pixels, {size} bytes")


if __name__ == "__main__":
    main()
