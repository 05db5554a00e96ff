#!/usr/bin/env python3
# ============================================================================
# check_cells.py
# Final netlist and GDS hold only approved cells
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/check_cells.py --approved approved.txt
#            [--macro NAME]... [--netlist FILE.v] [--gds FILE.gds]

import argparse
import re
import sys

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign")
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(?P<name>\S+)\s*\((?P<pins>.*)\)$", re.S)


def read_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise SystemExit(f"check_cells: empty approved list {path}")
    return set(names)


def netlist_masters(path):
    """Masters of every instance, by module; any statement not understood fails."""
    with open(path) as handle:
        text = handle.read()

    # Escaped names may hold any character but blanks, so they are masked first.
    escaped = []

    def mask(match):
        escaped.append(match.group(0))
        return f"ESCAPED_{len(escaped) - 1}"

    text = re.sub(r"\\\S+", mask, text)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"`timescale[^\n]*", "", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            current = statement.split()[1].split("(")[0]
            modules[current] = []
            continue
        if current is None:
            raise SystemExit(f"check_cells: statement outside a module in {path}: {statement[:80]}")
        if statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"check_cells: unparsed statement in {path}: {statement[:80]}")
        modules[current].append(match.group("master"))
    if not modules:
        raise SystemExit(f"check_cells: no module in {path}")
    return modules


def check_netlist(path, approved, macros):
    modules = netlist_masters(path)
    faults = {}
    count = 0
    for module, masters in modules.items():
        for master in masters:
            count += 1
            if master in approved or master in macros or master in modules:
                continue
            faults[master] = faults.get(master, 0) + 1
    for master, number in sorted(faults.items()):
        print(f"check_cells: netlist {path}: {number} instances of {master}, not approved")
    print(f"check_cells: netlist {path}: {count} instances in {len(modules)} modules")
    return not faults


def check_gds(path, approved, macros):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        print(f"check_cells: GDS {path}: {len(tops)} top cells, expected one")
        return False
    top = tops[0]

    faults = {}
    count = 0
    for instance in top.each_inst():
        count += 1
        child = layout.cell(instance.cell_index)
        name = child.name
        if name in approved or name in macros:
            continue
        # Via and geometry cells hold shapes only and no standard cell name.
        if child.child_cells() == 0 and not name.startswith("sg13g2_"):
            continue
        faults[name] = faults.get(name, 0) + 1

    # Standard cells may not hide deeper in the hierarchy either, except
    # inside a listed macro, whose own layout is the kit's.
    macro_indexes = {cell.cell_index() for cell in layout.each_cell() if cell.name in macros}
    inside_macros = set()
    for index in macro_indexes:
        inside_macros.update(layout.cell(index).called_cells())
    for index in top.called_cells():
        if index in inside_macros:
            continue
        name = layout.cell(index).name
        if name.startswith("sg13g2_") and name not in approved and name not in faults:
            faults[name] = 0

    for name, number in sorted(faults.items()):
        print(f"check_cells: GDS {path}: {number} placements of {name}, not approved")
    print(f"check_cells: GDS {path}: {count} placements in top cell {top.name}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Fail on any cell outside the approved list.")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.gds:
        parser.error("give --netlist, --gds or both")

    approved = read_list(arguments.approved)
    macros = set(arguments.macro)
    passed = True
    if arguments.netlist:
        passed = check_netlist(arguments.netlist, approved, macros) and passed
    if arguments.gds:
        passed = check_gds(arguments.gds, approved, macros) and passed
    print("check_cells: PASS" if passed else "check_cells: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
