#!/usr/bin/env python3
# ============================================================================
# check_grid.py
# Drawn shapes of the project's own cells on grid
# ============================================================================

# Every shape that the project's own cells draw (the level's top cell and
# the cells of its hardened blocks, not the kit's cells and SRAMs) lies on
# the 5 nm drawing grid. The kit's cells keep their own layouts.

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--own", action="append", required=True, help="a cell drawn by the project")
parser.add_argument("--grid-nm", type=int, default=5)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
grid = round(args.grid_nm * 1e-3 / layout.dbu)
if grid < 1:
    sys.exit(f"check_grid: grid of {args.grid_nm} nm below the database unit {layout.dbu} um")

shapes = 0
off_grid = []
for name in args.own:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"check_grid: no cell {name} in {args.gds}")
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            shapes += 1
            if shape.is_text():
                points = [shape.text.trans.disp]
            elif shape.is_box():
                box = shape.box
                points = [box.p1, box.p2]
            elif shape.is_path():
                points = list(shape.path.each_point())
            else:
                points = list(shape.polygon.each_point_hull())
            if any(point.x % grid or point.y % grid for point in points):
                info = layout.get_info(layer)
                off_grid.append(f"{name} {info.layer}/{info.datatype} at {points[0].x * layout.dbu:.3f}, "
                                f"{points[0].y * layout.dbu:.3f}")
    for instance in cell.each_inst():
        placement = instance.trans.disp
        if placement.x % grid or placement.y % grid:
            off_grid.append(f"{name} instance of {instance.cell.name} at {placement.x * layout.dbu:.3f}, "
                            f"{placement.y * layout.dbu:.3f}")

if shapes == 0:
    sys.exit("check_grid: no shape read")
if off_grid:
    print(f"check_grid: FAIL, {len(off_grid)} of {shapes} shapes and instances off the {args.grid_nm} nm grid:")
    for item in off_grid[:10]:
        print(f"  {item}")
    sys.exit(1)
print(f"check_grid: PASS, {shapes} shapes of {', '.join(args.own)} and their instances on the {args.grid_nm} nm grid")
