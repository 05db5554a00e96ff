# ============================================================================
# gds_merge.py
# Stream a routed DEF and merge the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map_file
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.produce_lef_pins = True
lefdef.produce_pins = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The LEF abstracts that the DEF reader made are replaced by the cells' own
# layouts, and cells of the libraries that the design does not use are dropped.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allow_empty and allow_empty.fullmatch(cell.name)):
        empty.append(cell.name)
macros = set()
for lef in args.lef:
    with open(lef) as stream:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), flags=re.M))
missing = sorted((used & macros) - drawn)
if empty or missing:
    print(f"gds_merge: cells without layout: {sorted(empty)[:10]}, only abstracts: {missing[:10]}")
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print(f"gds_merge: {len(layout.top_cells())} top cells")
    sys.exit(1)

layout.write(args.out)
print(f"gds_merge: {args.out}, top cell {top.name}, {len(used)} cells merged")
