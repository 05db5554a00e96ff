#!/usr/bin/env python3
# ============================================================================
# bench_runs.py
# Bench runs of a level, one per line
# ============================================================================

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: bench_runs.py designs/LEVEL.json")

with open(sys.argv[1]) as handle:
    runs = json.load(handle)["bench"]["plusargs"]
if not runs:
    sys.exit(f"bench_runs: no runs in {sys.argv[1]}")

# Options of one simulator's own (+verilator+...) stay with that simulator
for run in runs:
    print(" ".join(word for word in run.split() if not word.startswith("+verilator+")))
