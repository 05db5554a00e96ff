#!/usr/bin/env python3
# ============================================================================
# tm2_spacing_bad_gds.py
# Writes TopMetal2 straps that break the wide-line spacing
# ============================================================================
#
# Usage: $PYTHON_EXE tests/cases/tm2_spacing_bad_gds.py OUTPUT.gds
#
# The first two pairs are violations and the other three are legal, so a
# check that misses either of the first two or counts any of the others
# fails this case.

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

# Strap pairs in um: left width, right width, space, run length
PAIRS = [
    (10.0, 10.0, 3.0, 100.0),
    (10.0,  4.0, 3.0, 100.0),
    (10.0, 10.0, 5.0, 100.0),
    ( 4.0,  4.0, 3.0, 100.0),
    (10.0, 10.0, 3.0,  40.0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing_bad")
layer = layout.layer(*TOPMETAL2)

x = 0.0
for left, right, space, length in PAIRS:
    top.shapes(layer).insert(db.DBox(x, 0.0, x + left, length))
    top.shapes(layer).insert(db.DBox(x + left + space, 0.0, x + left + space + right, length))
    x += left + space + right + 50.0

layout.write(sys.argv[1])
