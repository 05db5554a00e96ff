#!/usr/bin/env python3
# ============================================================================
# cell_report.py
# Approved cell report from the list and final views
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/cell_report.py --cells build/cells
#            [--final LEVEL NETLIST GDS]... [--macro NAME]... [--build HASH]
#            (--out doc/approved_cells.rst | --check doc/approved_cells.rst)

import argparse
import contextlib
import difflib
import io
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_cells

GENERATOR = "scripts/cell_report.py"
RULES_BEGIN = ".. library rules begin"
RULES_END = ".. library rules end"


def fail(message):
    print(f"cell_report: FAIL {message}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def names(cells, per_line=4):
    """Cell names as literals, a few to a line, for a table cell or a paragraph."""
    literals = [f"``{cell}``" for cell in cells]
    return [", ".join(literals[start:start + per_line]) for start in range(0, len(literals), per_line)]


# ----------------------------------------------------------------------------
# Library rules
# ----------------------------------------------------------------------------

def read_cells(folder):
    approved_path = folder / "approved.txt"
    removed_path = folder / "removed.txt"
    for path in (approved_path, removed_path):
        if not path.is_file():
            fail(f"{path} is missing, build the cell list first")
    approved = [line.strip() for line in approved_path.read_text().splitlines() if line.strip()]

    removed = {}
    liberty = None
    for line in removed_path.read_text().splitlines():
        match = re.match(r"#\s*source:\s*(\S+)", line)
        if match:
            liberty = pathlib.Path(match.group(1)).name
            continue
        if not line.strip() or line.startswith("#"):
            continue
        cell, reason = line.split(None, 1)
        removed.setdefault(reason.strip(), []).append(cell)
    if not approved or not removed or liberty is None:
        fail(f"{folder} holds no approved cells, no removed cells or no source line")
    return liberty, approved, removed


def rules_part(liberty, approved, removed):
    removed_count = sum(len(cells) for cells in removed.values())
    lines = [RULES_BEGIN, ""]
    lines += ["1 Library", "=========", ""]
    lines += [
        "The approved list is derived by removal only from the slow-corner",
        "Liberty of the IHP SG13G2 standard-cell library,",
        f"``{liberty}``. A cell is removed by the first rule",
        "that matches it and is approved otherwise.",
        "",
        "The counts are listed below.",
        "",
    ]
    lines += table(["Cells", "Count"], [
        ["in the library", len(approved) + removed_count],
        ["removed", removed_count],
        ["approved", len(approved)],
    ])
    lines += ["", "2 Removed Cells", "===============", ""]
    lines += ["The cells removed by each rule are listed below.", ""]
    rows = []
    for reason in sorted(removed):
        cells = sorted(removed[reason])
        rows_of_names = names(cells, per_line=3)
        rows.append([reason, len(cells), rows_of_names[0]])
        rows += [["", "", more] for more in rows_of_names[1:]]
    lines += table(["Rule", "Cells", "Names"], rows)
    lines += ["", "3 Approved Cells", "================", ""]
    lines += [f"The {len(approved)} approved cells are listed below.", ""]
    lines += table(["Cells"], [[line] for line in names(sorted(approved))])
    lines += ["", RULES_END]
    return lines


# ----------------------------------------------------------------------------
# Final check
# ----------------------------------------------------------------------------

def run_check(function, path, approved, macros):
    """One run of the list check, with its printed lines."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        passed = function(path, approved, macros)
    return passed, output.getvalue().splitlines()


def final_part(finals, approved, macros, build):
    approved_set = set(approved)
    rows = []
    lines_seen = []
    every_passed = True
    for level, netlist, gds in finals:
        modules = check_cells.netlist_masters(netlist)
        used = {master for masters in modules.values() for master in masters} & approved_set

        for view, path, function, unit in (
            ("netlist", netlist, check_cells.check_netlist, "instances"),
            ("GDS", gds, check_cells.check_gds, "placements"),
        ):
            passed, printed = run_check(function, path, approved_set, macros)
            every_passed = every_passed and passed
            lines_seen += printed
            count = None
            outside = []
            for line in printed:
                match = re.search(r": (\d+) (?:instances in|placements in top cell)", line)
                if match:
                    count = int(match.group(1))
                match = re.search(r": \d+ (?:instances|placements) of (\S+), not approved", line)
                if match:
                    outside.append(match.group(1))
            if count is None:
                fail(f"the list check printed no count for {path}")
            if passed and outside:
                fail(f"the list check passed {path} but named {outside}")
            if outside:
                result = ", ".join(f"``{cell}``" for cell in outside)
            else:
                result = "none" if passed else "see the lines below"
            rows.append([level, view, pathlib.Path(path).name, f"{count:,} {unit}",
                         f"{len(used)} of {len(approved)}" if view == "netlist" else "", result])

    lines = ["4 Final Check", "=============", ""]
    lines += [
        "The list check was run on the final netlist and GDS of each level of",
        f"the build of commit {build}. A level's check stops at its hardened",
        "blocks (the banks, and at the top the pipe), whose own views are",
        "checked at their level. A GDS placement count includes vias and fill.",
        "",
        "The results are listed below.",
        "",
    ]
    lines += table(["Level", "View", "File", "Count", "Approved cells used", "Outside the list"], rows)
    verdict = "passed on every view" if every_passed else "failed"
    lines += ["", f"The check {verdict}. It printed the lines below, with folders left out.", "", "::", ""]
    lines += ["   " + re.sub(r" /\S*/", " ", line) for line in lines_seen]
    return lines, every_passed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def head():
    return [
        f".. Generated by {GENERATOR} from the cell list and the final views.",
        ".. Do not edit. The part between the library rules markers depends on the",
        ".. library alone and is compared in CI.",
        "",
        "====================",
        "Approved Cell Report",
        "====================",
        "",
    ]


def rules_of(text):
    lines = text.splitlines()
    try:
        begin = lines.index(RULES_BEGIN)
        end = lines.index(RULES_END)
    except ValueError:
        return None
    return lines[begin:end + 1]


def main():
    parser = argparse.ArgumentParser(description="Write or compare the approved cell report.")
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="folder of approved.txt and removed.txt")
    parser.add_argument("--final", nargs=3, action="append", default=[], metavar=("LEVEL", "NETLIST", "GDS"))
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--build", default="unknown")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", type=pathlib.Path)
    target.add_argument("--check", type=pathlib.Path)
    arguments = parser.parse_args()

    liberty, approved, removed = read_cells(arguments.cells)
    rules = rules_part(liberty, approved, removed)

    if arguments.check:
        if not arguments.check.is_file():
            fail(f"{arguments.check} is missing")
        committed = rules_of(arguments.check.read_text())
        if committed is None:
            fail(f"{arguments.check} has no library rules markers")
        if committed != rules:
            for line in difflib.unified_diff(committed, rules, str(arguments.check), "regenerated", lineterm=""):
                print(line)
            fail(f"the library rules of {arguments.check} differ from the library")
        print(f"cell_report: PASS {arguments.check} matches the library rules")
        return 0

    if not arguments.final:
        fail("give --final LEVEL NETLIST GDS for every level")
    final, passed = final_part(arguments.final, approved, set(arguments.macro), arguments.build)
    text = "\n".join(head() + rules + [""] + final).rstrip() + "\n"
    arguments.out.write_text(text)
    print(f"cell_report: wrote {arguments.out}, final check {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
