#!/usr/bin/env python3
# ============================================================================
# bypass_channel_repeater.py
# Top DEF with one channel repeater bypassed
# ============================================================================

# The loads of the first channel repeater's output net move to its input
# net, so that one net joins the two spines with no repeater between them.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bypass_channel_repeater.py FINAL_DEF OUTPUT_DEF")

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.split(r"(?<=;)\n", text[start:end])

repeater = None
for net in nets:
    found = re.search(r"\( (channel_repeater\d+) A \)", net)
    if found:
        repeater = found.group(1)
        break
if repeater is None:
    sys.exit("bypass_channel_repeater: no channel repeater in the DEF")

input_index = next(i for i, net in enumerate(nets) if f"( {repeater} A )" in net)
output_index = next(i for i, net in enumerate(nets) if f"( {repeater} X )" in net)
loads = [pin for pin in re.findall(r"\( [^()]+ \)", nets[output_index].split("+")[0])
         if pin != f"( {repeater} X )"]
if not loads:
    sys.exit(f"bypass_channel_repeater: {repeater} drives nothing")

header, rest = nets[output_index].split("+", 1) if "+" in nets[output_index] else (nets[output_index], "")
name = header.split()[1]
nets[output_index] = f"    - {name} ( {repeater} X ) +{rest}" if rest else f"    - {name} ( {repeater} X ) ;"
nets[input_index] = nets[input_index].replace(f"( {repeater} A )", f"( {repeater} A ) " + " ".join(loads), 1)

with open(sys.argv[2], "w") as out:
    out.write(text[:start] + "\n".join(nets) + text[end:])
print(f"bypass_channel_repeater: {len(loads)} loads of {repeater} moved to its input net")
