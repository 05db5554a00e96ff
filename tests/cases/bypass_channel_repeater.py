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

# Places of the components, and the pipe column's west and east edges
comp_start = text.index("\nCOMPONENTS ")
comp_end = text.index("\nEND COMPONENTS", comp_start)
places = {}
for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                         text[comp_start:comp_end], re.M):
    places[found.group(1)] = (found.group(2), int(found.group(3)))
pipes = [x for name, (master, x) in places.items() if master == "tmu_pipe"]
if not pipes:
    sys.exit("bypass_channel_repeater: no pipe in the DEF")
column_west = min(pipes)
column_east = max(pipes) + 1


def sides(net, repeater):
    result = set()
    for inst in re.findall(r"\( (\S+) \S+ \)", net.split("+")[0]):
        if inst == repeater or inst == "PIN" or inst not in places:
            continue
        x = places[inst][1]
        if x < column_west:
            result.add("west")
        elif x > column_west + 1598880:
            result.add("east")
    return result


# A repeater whose input net reaches one spine and whose output net the
# other, so that the bypassed net joins both spines
repeater = None
for net in nets:
    found = re.search(r"\( (channel_repeater\d+) A \)", net)
    if not found:
        continue
    candidate = found.group(1)
    output = next((other for other in nets if f"( {candidate} X )" in other), None)
    if output is None:
        continue
    before, after = sides(net, candidate), sides(output, candidate)
    if before and after and not (before & after):
        repeater = candidate
        break
if repeater is None:
    sys.exit("bypass_channel_repeater: no channel repeater between the spines in the DEF")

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
