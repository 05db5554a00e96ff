#!/usr/bin/env python3
# ============================================================================
# liberty_reset_arc.py
# Copy of a timing view with one input's timing arcs given to another pin
# ============================================================================
#
# Usage: $PYTHON_EXE tests/cases/liberty_reset_arc.py --from PIN --to PIN
#            INPUT.lib OUTPUT.lib
#
# Every timing() group of pin FROM is copied into pin TO, ahead of that
# pin's closing brace, as a view written without the view-only constraints
# holds setup and hold arcs at a reset port. The copy fails when FROM has no
# timing group or TO is not found.

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")


def braces(line):
    return line.count("{") - line.count("}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--to", dest="target", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.readlines()

    # The timing groups of the source pin
    groups = []
    index = 0
    while index < len(lines):
        found = PIN.match(lines[index])
        if found and found.group(1) == args.source:
            depth = braces(lines[index])
            index += 1
            while index < len(lines) and depth > 0:
                if TIMING.match(lines[index]):
                    group = []
                    level = 0
                    while True:
                        group.append(lines[index])
                        level += braces(lines[index])
                        index += 1
                        if level <= 0:
                            break
                    groups.extend(group)
                    continue
                depth += braces(lines[index])
                index += 1
            break
        index += 1
    if not groups:
        sys.exit(f"liberty_reset_arc: pin {args.source} has no timing group in {args.input}")

    # Into the target pin, ahead of its closing brace
    output = []
    inserted = False
    index = 0
    while index < len(lines):
        found = PIN.match(lines[index])
        if found and found.group(1) == args.target and not inserted:
            depth = braces(lines[index])
            output.append(lines[index])
            index += 1
            while index < len(lines):
                depth += braces(lines[index])
                if depth <= 0:
                    output.extend(groups)
                    output.append(lines[index])
                    index += 1
                    inserted = True
                    break
                output.append(lines[index])
                index += 1
            continue
        output.append(lines[index])
        index += 1
    if not inserted:
        sys.exit(f"liberty_reset_arc: pin {args.target} not found in {args.input}")

    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"liberty_reset_arc: {len(groups)} lines of {args.source}'s timing groups copied into {args.target}")


if __name__ == "__main__":
    main()
