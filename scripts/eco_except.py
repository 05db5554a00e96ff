#!/usr/bin/env python3
# ============================================================================
# eco_except.py
# Frozen-check exceptions of the ECO's sign-off configuration
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/eco_except.py --removed REMOVED.txt CONFIG.toml
#        $PYTHON_EXE scripts/eco_except.py --removed REMOVED.txt --check CONFIG.toml
#
# REMOVED.txt lists the cells that the ECO removed, one a line. The list
# between the configuration's two marker lines is written from it, or, with
# --check, compared with it: a difference fails, so the committed exceptions
# always name exactly the cells that the ECO of the build removed.

import argparse
import sys

BEGIN = "# Exceptions written by scripts/eco_except.py"
END = "# End of the exceptions"

HEAD = [
    'except = [',
    '    # New flops of ERROR_ADDRESS, which join the clock tree as new sinks',
    '    "u_regs.error_address*",',
    '    # Their leaf buffers, since every leaf nearby drives 8 sinks',
    '    "eco_clkbuf_leaf_*",',
    '    # Gates of the old response cones that the new cones left without a load',
]


def exceptions(removed_path):
    names = [line.strip() for line in open(removed_path) if line.strip()]
    if not names:
        sys.exit(f"eco_except: {removed_path} lists no removed cell")
    lines = list(HEAD)
    row = []
    for name in sorted(names):
        if '"' in name or "\\" in name:
            sys.exit(f"eco_except: removed cell {name} needs quoting that this script does not write")
        row.append(f'"{name}",')
        if len(row) == 6:
            lines.append("    " + " ".join(row))
            row = []
    if row:
        lines.append("    " + " ".join(row))
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("config")
    args = parser.parse_args()

    text = open(args.config).read().split("\n")
    try:
        begin = text.index(BEGIN)
        end = text.index(END)
    except ValueError:
        sys.exit(f"eco_except: {args.config} lacks the marker lines")
    wanted = exceptions(args.removed)
    present = text[begin + 1:end]
    if args.check:
        if present != wanted:
            missing = sorted(set(wanted) - set(present))
            extra = sorted(set(present) - set(wanted))
            print(f"eco_except: FAIL: {args.config} differs from {args.removed}")
            for line in missing[:5]:
                print(f"eco_except: missing {line.strip()}")
            for line in extra[:5]:
                print(f"eco_except: not removed {line.strip()}")
            sys.exit(1)
        print(f"eco_except: PASS: {len(open(args.removed).read().split())} removed cells excepted in {args.config}")
        return
    text[begin + 1:end] = wanted
    open(args.config, "w").write("\n".join(text))
    print(f"eco_except: {args.config} written")


if __name__ == "__main__":
    main()
