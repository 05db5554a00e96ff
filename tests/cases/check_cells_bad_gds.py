# ============================================================================
# check_cells_bad_gds.py
# Writes a GDS that places removed cells
# ============================================================================
#
# Usage: $PYTHON_EXE tests/cases/check_cells_bad_gds.py OUTPUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("check_cells_bad")
outline = layout.layer(235, 0)
for index, name in enumerate(["sg13g2_einvn_2", "sg13g2_sdfbbp_1", "sg13g2_inv_1"]):
    cell = layout.create_cell(name)
    cell.shapes(outline).insert(db.Box(0, 0, 960, 3780))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(index * 2000, 0))))
layout.write(sys.argv[1])
