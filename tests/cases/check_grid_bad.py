#!/usr/bin/env python3
# ============================================================================
# check_grid_bad.py
# Layout with one Metal1 pin shape off the drawing grid
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: check_grid_bad.py OUTPUT_GDS")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pegasus_tmu")
metal1_pin = layout.layer(8, 2)
top.shapes(metal1_pin).insert(db.Box(0, 0, 260, 260))
top.shapes(metal1_pin).insert(db.Box(1001, 0, 1261, 260))
layout.write(sys.argv[1])
