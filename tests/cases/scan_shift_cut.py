#!/usr/bin/env python3
# ============================================================================
# scan_shift_cut.py
# Netlist copy with one scan chain cut
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first scan data pin is tied low, so the chain loses every flop ahead
# of that one and the shift check must fail.
cut, count = re.subn(r"\.SCD\((?!1'b)[^)]*\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"scan_shift_cut: no SCD connection in {source}")
open(target, "w").write(cut)
print(f"scan_shift_cut: {target} has one chain cut")
