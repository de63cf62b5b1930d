#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py
# Flat and level slack side by side
# ----------------------------------------------------------------------
"""Gather the tables that flat_timing.tcl wrote for every view and mode,
print flat slack beside each level's own, and fail if the flat or top
slow-corner setup slack is below the limit, or with --hold if any flat
hold slack is negative (before the clock trees, hold is not judged).

    scripts/flat_timing.py DIR [--setup-limit 0] [--hold]
"""

import argparse
import csv
import glob
import os
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]


def read_tables(folder):
    rows = {}
    for path in sorted(glob.glob(os.path.join(folder, "*_*.tsv"))):
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                rows[(row["view"], row["mode"], row["corner"], row["group"])] = row
    return rows


def value(rows, key, column):
    row = rows.get(key)
    if row is None or row[column] == "-":
        return None
    return float(row[column])


def cell(number):
    return "-" if number is None else "%.1f" % number


def least(numbers):
    numbers = [n for n in numbers if n is not None]
    return min(numbers) if numbers else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--setup-limit", type=float, default=0.0,
                        help="least flat and top setup slack at the slow corner (ps)")
    parser.add_argument("--hold", action="store_true", help="fail on negative flat hold slack")
    args = parser.parse_args()
    rows = read_tables(args.folder)
    if not rows:
        print("no tables in %s" % args.folder, file=sys.stderr)
        return 1

    slices = ["u_slice%d" % i for i in range(4)]
    head = ("mode", "corner", "check", "flat", "flat top", "flat boundary", "flat in slices",
            "top level", "top boundary", "slice level", "slice internal")
    lines = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            for check, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
                flat = value(rows, ("flat", mode, corner, "all"), column)
                inside = least(value(rows, ("flat", mode, corner, name), column) for name in slices)
                figures = (
                    flat,
                    value(rows, ("flat", mode, corner, "top"), column),
                    value(rows, ("flat", mode, corner, "boundary"), column),
                    inside,
                    value(rows, ("top", mode, corner, "all"), column),
                    value(rows, ("top", mode, corner, "boundary"), column),
                    value(rows, ("slice", mode, corner, "all"), column),
                    value(rows, ("slice", mode, corner, "internal"), column),
                )
                if all(f is None for f in figures):
                    continue
                lines.append((mode, corner, check) + tuple(cell(f) for f in figures))
                if flat is None:
                    failures.append("%s %s %s: no flat result" % (mode, corner, check))
                    continue
                if check == "setup" and corner == "slow":
                    for name, figure in (("flat", flat), ("top level", figures[4])):
                        if figure is not None and figure < args.setup_limit:
                            failures.append("%s %s setup, %s: %.1f ps, limit %.1f" % (
                                mode, corner, name, figure, args.setup_limit))
                if check == "hold" and args.hold and flat < 0:
                    failures.append("%s %s hold, flat: %.1f ps" % (mode, corner, flat))

    widths = [max(len(str(line[i])) for line in lines + [head]) for i in range(len(head))]
    for line in [head] + lines:
        print("  ".join(str(text).rjust(width) for text, width in zip(line, widths)))
    for failure in failures:
        print("FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
