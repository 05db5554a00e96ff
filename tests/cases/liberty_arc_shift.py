#!/usr/bin/env python3
# ============================================================================
# liberty_arc_shift.py
# Copy of a timing view with clock-to-output arcs moved
# ============================================================================
#
# Usage: $PYTHON_EXE tests/cases/liberty_arc_shift.py --pin REGEX --shift NS
#            INPUT.lib OUTPUT.lib
#
# Every cell_rise and cell_fall value of the rising_edge arcs of the pins
# whose names match REGEX is moved by NS. The copy fails when no value moved.

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*cell_(rise|fall)\s*\(")
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    pattern = re.compile(args.pin)
    shifted = 0
    depth = 0
    pin = None
    pin_depth = None
    timing_depth = None
    timing_type = None
    table_depth = None

    def shift_numbers(match):
        return '"' + NUMBER.sub(lambda number: f"{float(number.group(0)) + args.shift:.5f}", match.group(1)) + '"'

    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            found = PIN.match(line)
            if found:
                pin, pin_depth = found.group(1), depth
            if TIMING.match(line):
                timing_depth, timing_type = depth, None
            found = TIMING_TYPE.match(line)
            if found:
                timing_type = found.group(1)
            if TABLE.match(line) and pin and pattern.fullmatch(pin) and timing_type == "rising_edge":
                table_depth = depth
            if table_depth is not None and QUOTED.search(line):
                line = QUOTED.sub(shift_numbers, line)
                shifted += 1

            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
            if timing_depth is not None and depth <= timing_depth:
                timing_depth, timing_type = None, None
            if pin_depth is not None and depth <= pin_depth:
                pin, pin_depth = None, None
            target.write(line)

    if shifted == 0:
        sys.exit(f"liberty_arc_shift: no rising_edge arc of a pin matching {args.pin} in {args.input}")
    print(f"liberty_arc_shift: {shifted} table rows moved by {args.shift:+.3f} ns in {args.output}")


main()
