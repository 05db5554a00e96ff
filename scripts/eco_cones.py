#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Functional ECO patch from a resynthesized netlist
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/eco_cones.py --liberty CELLS.lib --new NEW.v
#            --routed ROUTED.v --out PATCH.tcl [--report REPORT.txt]
#            [--inserted PATTERN]...
#
# NEW.v is the patched RTL's synthesized netlist and ROUTED.v the netlist of
# the routed database. Both are simulated with the same random values on
# every register output, port and macro output, which pair up by name. A
# register of NEW.v is a target when it is new or when its data or reset
# input differs from its namesake's. For each target the cone ahead of that
# input is copied from NEW.v, down to the first net whose values a net of
# the routed netlist carries already, or its complement behind a new
# inverter. The copy is written as Tcl lists for the layout's ECO script.
#
# Any other difference fails: a register of the routed netlist that NEW.v
# lacks, or an output port or macro input whose values differ.

import argparse
import collections
import fnmatch
import random
import re
import sys

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
REGISTER = re.compile(r"^sg13g2_s?df")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
TIE = re.compile(r"^sg13g2_tie")
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# ----------------------------------------------------------------------------
# Liberty and netlists
# ----------------------------------------------------------------------------


def read_liberty(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"direction": {}, "function": {}}
            pin = None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell is None or pin is None:
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match:
            cells[cell]["direction"][pin] = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match:
            cells[cell]["function"][pin] = match.group(1)
    return cells


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def database_name(name):
    """The database's name of a Verilog identifier: an escaped one keeps its
    brackets escaped, and a bus bit is named as written."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def new_name(name):
    return "eco_" + re.sub(r"\W", "_", name).strip("_")


class Netlist:
    def __init__(self, path, liberty):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.cells = {}
        self.names = {}
        self.ports = {"input": set(), "output": set()}
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, flags=re.M):
            direction, width, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[direction].add(f"{name}[{bit}]")
                else:
                    self.ports[direction].add(name)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S | re.M):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
                pins[pin.group(1)] = plain(pin.group(2))
                self.names[plain(pin.group(2))] = database_name(pin.group(2))
            self.cells[plain(name)] = (master, pins)
            self.names[plain(name)] = database_name(name)
        if re.search(r"^\s*assign\s", text, flags=re.M):
            sys.exit(f"eco_cones: {path} holds assign statements, which this reader does not take")
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.Counter()
        for name, (master, pins) in self.cells.items():
            directions = liberty.get(master, {}).get("direction", {})
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net] += 1
        self.values = {}

    def combinational(self, master):
        cell = self.liberty.get(master)
        if not cell or TIE.match(master) or SEQUENTIAL.match(master):
            return False
        return bool(cell["function"])

    def source(self, net):
        """The key of a net's source when it is a leaf of the logic, else None."""
        if net not in self.driver:
            return "port:" + net
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if TIE.match(master):
            return "tie:" + pin
        if self.combinational(master):
            return None
        return "cell:" + name + "/" + pin

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.source(top)
            if key is not None:
                self.values[top] = leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = [p for p, d in self.liberty[master]["direction"].items() if d == "input"]
            waiting = [pins[p] for p in inputs if pins[p] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[top] = evaluate(self.liberty[master]["function"][pin],
                                        {p: self.values[pins[p]] for p in inputs})
            stack.pop()
        return self.values[net]


def leaf_value(key, cache={}):
    if key == "tie:L_HI":
        return MASK
    if key == "tie:L_LO":
        return 0
    if key not in cache:
        cache[key] = random.Random(key).getrandbits(PATTERNS)
    return cache[key]


def evaluate(function, values):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    return eval(expression, {"values": values}) & MASK


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--inserted", action="append", default=[],
                        help="ports and macro pins that layout rewires, such as scan_out*, left out of the comparison")
    args = parser.parse_args()
    inserted = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted)

    liberty = read_liberty(args.liberty)
    new = Netlist(args.new, liberty)
    routed = Netlist(args.routed, liberty)

    registers_new = {n for n, (m, _) in new.cells.items() if REGISTER.match(m)}
    registers_routed = {n for n, (m, _) in routed.cells.items() if REGISTER.match(m)}
    missing = sorted(registers_routed - registers_new)
    if missing:
        sys.exit(f"eco_cones: {len(missing)} registers of the routed netlist are not in the new one, first {missing[0]}")

    # Nets of the routed netlist by their values
    same = collections.defaultdict(list)
    inverse = {}
    for net in routed.driver:
        value = routed.value(net)
        same[value].append(net)
        inverse.setdefault(value ^ MASK, value)

    # Targets and other differences
    targets = []
    for name in sorted(registers_new):
        pins = new.cells[name][1]
        if name not in registers_routed:
            targets.append((name, "new", ["D", "RESET_B"]))
            continue
        changed = [p for p in ("D", "RESET_B")
                   if new.value(pins[p]) != routed.value(routed.cells[name][1][p])]
        if changed:
            targets.append((name, "changed", changed))

    problems = []
    for port in sorted(new.ports["output"]):
        if inserted(port):
            continue
        if port not in routed.ports["output"] or new.value(port) != routed.value(port):
            problems.append(f"output port {port}")
    for name, (master, pins) in new.cells.items():
        if master in liberty:
            continue
        for pin, net in pins.items():
            if net in new.driver and new.driver[net][0] == name or inserted(f"{name}/{pin}"):
                continue
            if name not in routed.cells or pin not in routed.cells[name][1]:
                problems.append(f"macro pin {name}/{pin} missing in the routed netlist")
            elif new.value(net) != routed.value(routed.cells[name][1][pin]):
                problems.append(f"macro input {name}/{pin}")
    if problems:
        sys.exit(f"eco_cones: {len(problems)} differences outside registers, first {problems[0]}")

    # Cone copy
    new_flops = {name for name, kind, _ in targets if kind == "new"}
    copied = {}
    inverters = {}
    netspec = {}
    counts = collections.Counter()

    def spec(net):
        if net in netspec:
            return netspec[net]
        key = new.source(net)
        if key is not None and key.startswith("cell:") and key[5:].split("/")[0] in new_flops:
            netspec[net] = ("new", new.names[net])
            counts["new register outputs"] += 1
            return netspec[net]
        value = new.value(net)
        if value in same:
            netspec[net] = ("existing", sorted(routed.names[n] for n in same[value]))
            counts["nets of the routed netlist"] += 1
            return netspec[net]
        if value in inverse:
            original = inverse[value]
            if original not in inverters:
                inverters[original] = f"eco_inverter_{len(inverters)}"
            netspec[net] = ("new", inverters[original] + "_out")
            counts["complements of routed nets"] += 1
            return netspec[net]
        if key is not None:
            sys.exit(f"eco_cones: leaf {key} of the new netlist has no counterpart in the routed one")
        name, pin = new.driver[net]
        netspec[net] = ("new", new_name(net))
        if name not in copied:
            master, pins = new.cells[name]
            copied[name] = None
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                connections.append((cell_pin, spec(cell_net)))
            copied[name] = (master, connections)
        return netspec[net]

    patch_targets = []
    for name, kind, changed in targets:
        master, pins = new.cells[name]
        connections = [(pin, spec(pins[pin])) for pin in changed]
        database = routed.names[name] if kind == "changed" else new.names[name]
        if kind == "new":
            connections.append(("Q", ("new", new.names[pins["Q"]])))
            if master not in SCAN_TWIN:
                sys.exit(f"eco_cones: new register {name} is a {master}, which has no scan twin")
            master = SCAN_TWIN[master]
        patch_targets.append((database, kind, master, connections))

    # Output
    def tcl_spec(value):
        kind, what = value
        if kind == "new":
            return "{new {%s}}" % what
        return "{existing {%s}}" % " ".join("{%s}" % n for n in what)

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.new} and {args.routed}\n\n")
        out.write("set eco_inverters {\n")
        for original, name in sorted(inverters.items(), key=lambda item: item[1]):
            out.write("    {%s {%s}}\n" % (name, " ".join("{%s}" % routed.names[n] for n in sorted(same[original]))))
        out.write("}\n\nset eco_cells {\n")
        for index, (name, (master, connections)) in enumerate(sorted(copied.items())):
            pins = " ".join(f"{pin} {tcl_spec(value)}" for pin, value in connections)
            out.write("    {{%s} %s {%s}}\n" % (new_name(name), master, pins))
        out.write("}\n\nset eco_targets {\n")
        for name, kind, master, connections in patch_targets:
            pins = " ".join(f"{pin} {tcl_spec(value)}" for pin, value in connections)
            out.write("    {{%s} %s %s {%s}}\n" % (name, kind, master, pins))
        out.write("}\n")

    lines = [
        f"eco_cones: {len(targets)} target registers, {len(new_flops)} new and {len(targets) - len(new_flops)} changed",
        f"eco_cones: {len(copied)} cells copied and {len(inverters)} inverters added",
    ]
    for what, count in sorted(counts.items()):
        lines.append(f"eco_cones: {count} cone inputs taken from {what}")
    masters = collections.Counter(master for master, _ in copied.values())
    lines.append("eco_cones: copied cells by master: " + ", ".join(f"{m} {c}" for m, c in masters.most_common()))
    for name, kind, changed in targets:
        lines.append(f"eco_cones: target {kind:7} {name} ({', '.join(changed)})")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)


if __name__ == "__main__":
    main()
