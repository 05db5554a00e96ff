#!/usr/bin/env python3
# ============================================================================
# bench_checks_bad.py
# File list with a merge whose output buffer starts full
# ============================================================================

# The merge's output entries come out of reset marked valid, so a pixel beat
# leaves before any pop has written it. The merge check must catch it.

import pathlib
import sys

if len(sys.argv) != 2:
    sys.exit("usage: bench_checks_bad.py OUTPUT_DIR")

out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

source = pathlib.Path("rtl/tmu_merge.sv").read_text()
good = "      entry_valid   <= 2'b00;\n"
if source.count(good) != 1:
    sys.exit("bench_checks_bad: reset of entry_valid not found in rtl/tmu_merge.sv")
(out / "tmu_merge.sv").write_text(source.replace(good, "      entry_valid   <= 2'b01;\n"))

lines = pathlib.Path("tb/pegasus_tmu.f").read_text().splitlines()
if "rtl/tmu_merge.sv" not in lines:
    sys.exit("bench_checks_bad: rtl/tmu_merge.sv not in tb/pegasus_tmu.f")
lines = [str(out / "tmu_merge.sv") if line == "rtl/tmu_merge.sv" else line for line in lines]
(out / "pegasus_tmu.f").write_text("\n".join(lines) + "\n")
