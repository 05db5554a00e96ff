#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Pins and obstructions of two abstracts compared
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/compare_lef.py --macro NAME [--antenna-changed PATTERN]
#            [--ignore-antenna] BEFORE.lef AFTER.lef
#
# Each pin's direction, use and port shapes and the macro's obstructions
# must be equal in both abstracts, shape for shape. The size and the site
# must be equal too. Anything else in the files may differ. The pins that
# --antenna-changed names must differ in their antenna figures and in
# nothing else. With --ignore-antenna no pin's antenna figures are compared.

import argparse
import fnmatch
import re
import sys


def macro_text(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text,
                      flags=re.S | re.M)
    if not match:
        sys.exit(f"compare_lef: no macro {macro} in {path}")
    return match.group(1)


def normalise(lines):
    return [" ".join(line.split()) for line in lines if line.strip()]


def parts(body):
    pins = {}
    obstructions = []
    header = []
    lines = body.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r"PIN\s+(\S+)", line)
        if match:
            name = match.group(1)
            block = []
            index += 1
            while index < len(lines) and not re.match(rf"END\s+{re.escape(name)}\s*$", lines[index].strip()):
                block.append(lines[index])
                index += 1
            pins[name] = normalise(block)
        elif line == "OBS":
            index += 1
            while index < len(lines) and lines[index].strip() != "END":
                obstructions.append(lines[index])
                index += 1
        elif re.match(r"(SIZE|SITE|CLASS|ORIGIN|SYMMETRY)\b", line):
            header.append(line)
        index += 1
    return header, pins, normalise(obstructions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--antenna-changed", action="append", default=[],
                        help="pins whose antenna figures must change, as shell patterns")
    parser.add_argument("--ignore-antenna", action="store_true",
                        help="compare no pin's antenna figures")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    if args.ignore_antenna and args.antenna_changed:
        parser.error("--ignore-antenna and --antenna-changed exclude each other")

    header_before, pins_before, obs_before = parts(macro_text(args.before, args.macro))
    header_after, pins_after, obs_after = parts(macro_text(args.after, args.macro))
    if args.ignore_antenna:
        for pins in (pins_before, pins_after):
            for name in pins:
                pins[name] = [line for line in pins[name] if not line.startswith("ANTENNA")]
    if not pins_before or not obs_before:
        sys.exit(f"compare_lef: {args.before} holds no pins or no obstructions")

    failures = []
    changed = []
    if normalise(header_before) != normalise(header_after):
        failures.append(f"size, site or class differ: {header_before} against {header_after}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            failures.append(f"pin {name} is missing from {args.after}")
        elif name not in pins_before:
            failures.append(f"pin {name} is new in {args.after}")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.antenna_changed):
            antenna_before = [line for line in pins_before[name] if line.startswith("ANTENNA")]
            antenna_after = [line for line in pins_after[name] if line.startswith("ANTENNA")]
            rest_before = [line for line in pins_before[name] if not line.startswith("ANTENNA")]
            rest_after = [line for line in pins_after[name] if not line.startswith("ANTENNA")]
            if rest_before != rest_after:
                failures.append(f"pin {name} differs beyond its antenna figures")
            elif antenna_before == antenna_after:
                failures.append(f"pin {name} keeps its antenna figures, which were to change")
            else:
                changed.append(f"{name}: {' '.join(antenna_before)} -> {' '.join(antenna_after)}")
        elif pins_before[name] != pins_after[name]:
            failures.append(f"pin {name} differs")
    if obs_before != obs_after:
        failures.append(f"obstructions differ: {len(obs_before)} lines against {len(obs_after)}")

    for failure in failures[:10]:
        print(f"compare_lef: FAIL: {failure}")
    if failures:
        sys.exit(1)
    shapes = sum(1 for lines in pins_before.values() for line in lines if line.startswith(("RECT", "POLYGON")))
    for line in changed:
        print(f"compare_lef: antenna figures changed at {line}")
    obstruction_shapes = sum(1 for line in obs_before if line.startswith(("RECT", "POLYGON")))
    if args.ignore_antenna:
        print(f"compare_lef: PASS: {len(pins_before)} pins with {shapes} shapes and "
              f"{obstruction_shapes} obstruction shapes equal, antenna figures not compared")
    else:
        print(f"compare_lef: PASS: {len(pins_before)} pins with {shapes} shapes and "
              f"{obstruction_shapes} obstruction shapes equal, "
              f"antenna figures changed at {len(changed)} pins as named and nowhere else")


if __name__ == "__main__":
    main()
