# ============================================================================
# check_views_lef.py
# Abstract view pins, outline and obstructions
# ============================================================================
#
# Usage: openroad -python -exit scripts/check_views_lef.py --tech-lef TECH.lef
#            --lef VIEW.lef --macro NAME --size WIDTH HEIGHT
#            --interface doc/interface.rst --section TITLE
#            [--def FINAL.def --bank-lef BANK.lef]

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb
import odb

# Signal pin sides by level: port patterns, edge and allowed layers, first
# match wins. A pipe pin faces the spine that drives or takes it.
SIDES = {
    "tmu_pipe": [
        ("input", "*", "west", {"Metal3"}),
        ("output", "*", "east", {"Metal3"}),
    ],
    "pegasus_tmu": [
        ("any", "span_*", "west", {"Metal3"}),
        ("any", "pix_*", "east", {"Metal3"}),
        ("any", "axi_*", "north", {"Metal2", "Metal4"}),
        ("any", "ahb_*", "north", {"Metal2", "Metal4"}),
        ("any", "core_clk", "north", {"Metal2", "Metal4"}),
        ("any", "core_rst_n", "north", {"Metal2", "Metal4"}),
        ("any", "fabric_clk", "north", {"Metal2", "Metal4"}),
        ("any", "fabric_rst_n", "north", {"Metal2", "Metal4"}),
        ("any", "scan_*", "south", {"Metal2", "Metal4"}),
        ("any", "test_mode", "south", {"Metal2", "Metal4"}),
    ],
}

SUPPLY_LAYER = {"tmu_pipe": "TopMetal1", "pegasus_tmu": "TopMetal2"}

# Outline figures are compared to the database unit.
SIZE_TOLERANCE_UM = 0.001

failures = []


def fail(message):
    print(f"check_views_lef: FAIL: {message}")
    sys.exit(1)


def problem(message):
    failures.append(message)
    print(f"check_views_lef: FAIL: {message}")


def documented_ports(path, section):
    """Port bits of one table of the interface document, with their direction."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    try:
        start = lines.index(section)
    except ValueError:
        fail(f"{path} has no section {section!r}")
    ports = {}
    for line in lines[start + 2:]:
        if re.match(r"^[0-9]+(\.[0-9]+)* \S", line):
            break
        row = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\b", line)
        if not row:
            continue
        name, direction, bits = row.group(1), row.group(2), int(row.group(3))
        direction = "INPUT" if direction == "in" else "OUTPUT"
        if bits == 1:
            ports[name] = direction
        else:
            for bit in range(bits):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"{path}: no port rows under {section!r}")
    return ports


def bank_places(def_path, bank_cell):
    """Boxes of the bank instances in a DEF, in microns."""
    try:
        with open(def_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{def_path} has no UNITS line")
    scale = float(units.group(1))
    pattern = re.compile(r"^\s*- (\S+) " + re.escape(bank_cell) +
                         r"\b[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    return [(name, float(x) / scale, float(y) / scale, orient)
            for name, x, y, orient in pattern.findall(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True, choices=sorted(SIDES))
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--interface", required=True)
    parser.add_argument("--section", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--bank-lef")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # View
    # ------------------------------------------------------------------------

    database = odb.dbDatabase.create()
    if odb.read_lef(database, args.tech_lef) is None and database.getTech() is None:
        fail(f"cannot read {args.tech_lef}")
    library = odb.read_lef(database, args.lef)
    if library is None:
        fail(f"cannot read {args.lef}")
    master = library.findMaster(args.macro)
    if master is None:
        fail(f"{args.lef} has no macro {args.macro}")
    unit = float(library.getDbUnitsPerMicron())
    width = master.getWidth() / unit
    height = master.getHeight() / unit

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    expected_width, expected_height = args.size
    if abs(width - expected_width) > SIZE_TOLERANCE_UM or abs(height - expected_height) > SIZE_TOLERANCE_UM:
        problem(f"size {width:.3f} x {height:.3f} um, documented {expected_width:.3f} x {expected_height:.3f} um")
    else:
        print(f"check_views_lef: ok   size {width:.2f} x {height:.2f} um")

    # ------------------------------------------------------------------------
    # Pins against the interface document
    # ------------------------------------------------------------------------

    documented = documented_ports(args.interface, args.section)
    signal = {}
    supplies = {}
    for terminal in master.getMTerms():
        shapes = [(box.getTechLayer().getName() if box.getTechLayer() else "?",
                   box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)
                  for pin in terminal.getMPins() for box in pin.getGeometry()]
        if terminal.getSigType() in ("POWER", "GROUND"):
            supplies[terminal.getName()] = shapes
        else:
            signal[terminal.getName()] = (terminal.getIoType(), shapes)

    missing = sorted(set(documented) - set(signal))
    extra = sorted(set(signal) - set(documented))
    turned = sorted(name for name in set(documented) & set(signal) if signal[name][0] != documented[name])
    if missing:
        problem(f"{len(missing)} documented port bits have no pin, first {missing[0]}")
    if extra:
        problem(f"{len(extra)} pins are not in the interface document, first {extra[0]}")
    if turned:
        problem(f"{len(turned)} pins differ in direction from the document, first {turned[0]}")
    if not (missing or extra or turned):
        print(f"check_views_lef: ok   {len(signal)} signal pins, as in the interface document")

    # ------------------------------------------------------------------------
    # Pin sides and layers
    # ------------------------------------------------------------------------

    # The pipe's pins lie within the logic band, between the bank rows.
    band = None
    banks = []
    if args.def_path:
        if not args.bank_lef:
            fail("--def needs --bank-lef")
        bank_library = odb.read_lef(database, args.bank_lef)
        if bank_library is None or not list(bank_library.getMasters()):
            fail(f"cannot read {args.bank_lef}")
        bank_master = list(bank_library.getMasters())[0]
        bank_width = bank_master.getWidth() / unit
        bank_height = bank_master.getHeight() / unit
        for name, x, y, orient in bank_places(args.def_path, bank_master.getName()):
            turned_side = orient in ("E", "W", "FE", "FW")
            size_x, size_y = (bank_height, bank_width) if turned_side else (bank_width, bank_height)
            banks.append((name, x, y, x + size_x, y + size_y))
        if not banks:
            fail(f"{args.def_path} places no {bank_master.getName()}")
        middle = height / 2
        below = [top for _, _, _, _, top in banks if top < middle]
        above = [bottom for _, _, bottom, _, _ in banks if bottom > middle]
        band = (max(below, default=0.0), min(above, default=height))
        print(f"check_views_lef: ok   {len(banks)} banks in {args.def_path}, logic band y {band[0]:.2f} to {band[1]:.2f} um")

    wrong = {}
    placed = 0
    for name, (direction, shapes) in sorted(signal.items()):
        rule = next((rule for rule in SIDES[args.macro]
                     if rule[0] in ("any", direction.lower()) and fnmatch.fnmatchcase(name, rule[1])), None)
        if rule is None:
            wrong.setdefault("no documented side", []).append(name)
            continue
        if not shapes:
            wrong.setdefault("no shape", []).append(name)
            continue
        edge, layers = rule[2], rule[3]
        for layer, x0, y0, x1, y1 in shapes:
            touches = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
            if layer not in layers:
                wrong.setdefault(f"not on {' or '.join(sorted(layers))}", []).append(f"{name} ({layer})")
            elif not touches[edge]:
                sides = [side for side, touch in touches.items() if touch] or ["inside"]
                wrong.setdefault(f"not on the {edge} edge", []).append(f"{name} ({'/'.join(sides)})")
            elif x0 < 0.0 or y0 < 0.0 or x1 > width or y1 > height:
                wrong.setdefault("outside the outline", []).append(name)
            elif band and edge in ("west", "east") and not (band[0] < y0 and y1 < band[1]):
                wrong.setdefault("outside the logic band", []).append(f"{name} (y {y0:.2f})")
            else:
                placed += 1
    for reason, names in sorted(wrong.items()):
        problem(f"{len(names)} pins {reason}: {', '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    if not wrong:
        print(f"check_views_lef: ok   {placed} pin shapes on their documented edge and layer")

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------

    supply_layer = SUPPLY_LAYER[args.macro]
    for name in ("VDD", "VSS"):
        shapes = supplies.get(name, [])
        layers = sorted({layer for layer, *_ in shapes})
        if not shapes:
            problem(f"supply pin {name} is missing")
        elif layers != [supply_layer]:
            problem(f"supply pin {name} on {', '.join(layers)}, not {supply_layer} alone")
        else:
            print(f"check_views_lef: ok   {name}: {len(shapes)} shapes on {supply_layer}")

    # ------------------------------------------------------------------------
    # Obstructions over the banks
    # ------------------------------------------------------------------------

    # A bank blocks every layer that its own abstract uses, pins included.
    if banks:
        blocked = set()
        for box in bank_master.getObstructions():
            blocked.add(box.getTechLayer().getName())
        for terminal in bank_master.getMTerms():
            for pin in terminal.getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer():
                        blocked.add(box.getTechLayer().getName())
        cover = {}
        for box in master.getObstructions():
            layer = box.getTechLayer().getName() if box.getTechLayer() else "?"
            cover.setdefault(layer, kdb.Region()).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        gaps = []
        for layer in sorted(blocked):
            for name, x0, y0, x1, y1 in banks:
                area = kdb.Region(kdb.Box(round(x0 * unit), round(y0 * unit), round(x1 * unit), round(y1 * unit)))
                left = area - cover.get(layer, kdb.Region())
                if not left.is_empty():
                    gaps.append(f"{name} on {layer} ({left.area() / unit / unit:.1f} um2 open)")
        if gaps:
            problem(f"{len(gaps)} bank areas not under an obstruction: {', '.join(gaps[:6])}{' ...' if len(gaps) > 6 else ''}")
        else:
            print(f"check_views_lef: ok   obstructions cover {len(banks)} banks on {', '.join(sorted(blocked))}")

    if failures:
        print(f"check_views_lef: {args.macro}: FAIL, {len(failures)} problems")
        sys.exit(1)
    print(f"check_views_lef: {args.macro}: PASS")


main()
