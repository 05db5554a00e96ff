#!/usr/bin/env python3
# ============================================================================
# align_view_clock.py
# Timing view's clock arcs aligned with flat timing
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/align_view_clock.py --flat FLAT.tsv --view VIEW.tsv
#            --clock core_clk [--spread NS] LIBERTY
#
# FLAT.tsv and VIEW.tsv hold the setup slack of every output, flat and
# through the view, with the clock of its worst path, from
# scripts/view_clock_offset.tcl. The mean difference over the outputs of
# the clock is how late the view's clock runs. Every arc of the clock in
# LIBERTY is moved by it, in place: clock-to-output and the clock pin's
# own tree delays earlier, setup constraints larger and hold constraints
# smaller. A level with two clocks is aligned by one call for each.

import argparse
import re
import statistics
import sys

# The outputs must agree on the offset to within this, in ns, or the
# difference is not the clock's. The top's core clock outputs spread over
# 7 ps at the slow corner in release 1.4, with its scan outputs at both
# ends, and over 10.1 ps in release 2.0, so the top's rule passes a wider
# spread.
SPREAD_NS = 0.002

TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

# Sign of the move for each arc, for a clock that runs late.
SIGNS = {
    "rising_edge": -1,
    "max_clock_tree_path": -1,
    "min_clock_tree_path": -1,
    "setup_rising": 1,
    "recovery_rising": 1,
    "hold_rising": -1,
    "removal_rising": -1,
}


def slacks(path, clock):
    table = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 2 and fields[2] != clock:
                continue
            table[fields[0]] = float(fields[1])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--spread", type=float, default=SPREAD_NS)
    parser.add_argument("liberty")
    args = parser.parse_args()

    flat = slacks(args.flat, args.clock)
    view = slacks(args.view, args.clock)
    common = sorted(set(flat) & set(view))
    if len(common) < len(flat) or not common:
        sys.exit(f"align_view_clock: {len(flat)} outputs of {args.clock} timed flat, {len(common)} of them through the view")
    offsets = [flat[name] - view[name] for name in common]
    if max(offsets) - min(offsets) > args.spread:
        sys.exit(f"align_view_clock: {args.clock} offsets from {min(offsets):+.4f} to {max(offsets):+.4f} ns over "
                 f"{len(common)} outputs, more than {args.spread} ns apart")
    offset = statistics.mean(offsets)

    with open(args.liberty) as source:
        lines = source.readlines()

    moved = {}
    depth = 0
    timing_depth = None
    timing_lines = []
    pin = None

    def move(block):
        related = timing_type = None
        for line in block:
            found = RELATED.match(line)
            if found:
                related = found.group(1).strip()
            found = TIMING_TYPE.match(line)
            if found:
                timing_type = found.group(1)
        clock_tree = timing_type in ("max_clock_tree_path", "min_clock_tree_path")
        owner = pin if clock_tree else related
        if timing_type not in SIGNS or owner != args.clock:
            return block
        shift = SIGNS[timing_type] * offset
        result = []
        in_table = in_values = False
        for line in block:
            if TABLE.match(line):
                in_table = True
            if in_table and "values" in line:
                in_values = True
            if in_values:
                line = QUOTED.sub(lambda match: '"' + NUMBER.sub(
                    lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(1)) + '"', line)
                if ");" in line:
                    in_table = in_values = False
            result.append(line)
        moved[timing_type] = moved.get(timing_type, 0) + 1
        return result

    output = []
    for line in lines:
        found = PIN.match(line)
        if found and timing_depth is None:
            pin = found.group(1).strip()
        if timing_depth is None and TIMING.match(line):
            timing_depth = depth
            timing_lines = []
        depth += line.count("{") - line.count("}")
        if timing_depth is None:
            output.append(line)
            continue
        timing_lines.append(line)
        if depth <= timing_depth:
            output.extend(move(timing_lines))
            timing_depth = None

    if not moved.get("rising_edge") or not moved.get("setup_rising"):
        sys.exit(f"align_view_clock: no clock-to-output or setup arc of {args.clock} in {args.liberty}")
    with open(args.liberty, "w") as target:
        target.writelines(output)
    counts = ", ".join(f"{count} {name}" for name, count in sorted(moved.items()))
    print(f"align_view_clock: {args.liberty}: {args.clock} {offset:+.4f} ns late over {len(common)} outputs "
          f"(from {min(offsets):+.4f} to {max(offsets):+.4f}); moved {counts}")


main()
