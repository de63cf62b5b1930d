#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_pessimism.py
# Reconvergence credit of two revisions side by side
# ----------------------------------------------------------------------
"""Print the worst flat paths of two tables of clock_pessimism.tcl side
by side, with slack, reconvergence credit and the derate charged past the
common pin, and the median and largest credit of each set. Fails if a
table is missing, a line does not parse, the arrivals at a common pin
do not give its credit, or the sets differ.

    scripts/clock_pessimism.py OLD.tsv NEW.tsv [--paths]
"""

import argparse
import statistics
import sys

COLUMNS = ["revision", "check", "corner", "set", "rank", "kind", "startpoint", "endpoint",
           "slack_ps", "launch_ps", "capture_ps", "crpr_ps", "common_pin",
           "common_launch_ps", "common_capture_ps", "ocv_ps"]
NUMBERS = ["slack_ps", "launch_ps", "capture_ps", "crpr_ps", "common_launch_ps",
           "common_capture_ps", "ocv_ps"]
CHECKS = {"setup": "slow", "hold": "fast"}
SETS = ["worst", "slice_top", "top_slice"]
SPREAD_LIMIT = 0.2
KINDS = {"top", "slice", "top-slice", "slice-top", "slice-slice"}


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise TableError("%s: %s" % (path, error.strerror))
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError("%s: header is not that of a clock pessimism table" % path)

    sets = {}
    revisions = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = "%s:%d" % (path, number)
        if len(fields) != len(COLUMNS):
            raise TableError("%s: %d fields, %d expected" % (where, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, fields))
        if CHECKS.get(row["check"]) != row["corner"]:
            raise TableError("%s: check %s at corner %s" % (where, row["check"], row["corner"]))
        if row["set"] not in SETS:
            raise TableError("%s: unknown set %s" % (where, row["set"]))
        if row["kind"] not in KINDS:
            raise TableError("%s: unknown path kind %s" % (where, row["kind"]))
        if not row["common_pin"]:
            raise TableError("%s: no common pin" % where)
        try:
            row["rank"] = int(row["rank"])
            for column in NUMBERS:
                row[column] = float(row[column])
        except ValueError as error:
            raise TableError("%s: %s" % (where, error))
        # The late and early arrivals at the common pin differ by the
        # credit, to the rounding of the timer's JSON report
        spread = row["common_launch_ps"] - row["common_capture_ps"]
        if row["check"] == "hold":
            spread = -spread
        if abs(spread - row["crpr_ps"]) > SPREAD_LIMIT:
            raise TableError("%s: arrivals at %s differ by %.1f, the credit is %.2f" % (
                where, row["common_pin"], spread, row["crpr_ps"]))
        revisions.add(row["revision"])
        sets.setdefault((row["check"], row["set"]), []).append(row)

    if len(revisions) != 1:
        raise TableError("%s: revisions %s in one table" % (path, ", ".join(sorted(revisions)) or "none"))
    for key, rows in sets.items():
        if [row["rank"] for row in rows] != list(range(1, len(rows) + 1)):
            raise TableError("%s: ranks of %s %s are not 1 to %d" % (path, key[0], key[1], len(rows)))
    return revisions.pop(), sets


def summary(rows):
    credits = [row["crpr_ps"] for row in rows]
    return "median %.1f, max %.1f, worst slack %+.1f ps" % (
        statistics.median(credits), max(credits), rows[0]["slack_ps"])


def side(row):
    if row is None:
        return "%-11s %8s %6s %6s  %-30s" % ("", "", "", "", "")
    return "%-11s %+8.1f %6.1f %6.1f  %-30s" % (
        row["kind"], row["slack_ps"], row["crpr_ps"], row["ocv_ps"], row["common_pin"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--paths", action="store_true", help="list the start and end of every path")
    args = parser.parse_args()
    try:
        old_name, old_sets = read_table(args.old)
        new_name, new_sets = read_table(args.new)
    except TableError as error:
        print("clock pessimism: %s" % error, file=sys.stderr)
        return 1
    if sorted(old_sets) != sorted(new_sets) or any(
            len(old_sets[key]) != len(new_sets[key]) for key in old_sets):
        print("clock pessimism: the tables hold different sets or counts of paths", file=sys.stderr)
        return 1

    head = "%-11s %8s %6s %6s  %-30s" % ("kind", "slack", "crpr", "ocv", "common pin")
    for key in sorted(old_sets, key=lambda key: (list(CHECKS).index(key[0]), SETS.index(key[1]))):
        old_rows, new_rows = old_sets[key], new_sets[key]
        print("%s, %s paths, %s corner (ps)" % (key[0], key[1], CHECKS[key[0]]))
        print("%4s  %-66s  %s" % ("", old_name.upper(), new_name.upper()))
        print(("%4s  %s  %s" % ("rank", head, head)).rstrip())
        for rank in range(max(len(old_rows), len(new_rows))):
            old_row = old_rows[rank] if rank < len(old_rows) else None
            new_row = new_rows[rank] if rank < len(new_rows) else None
            print(("%4d  %s  %s" % (rank + 1, side(old_row), side(new_row))).rstrip())
        print("crpr %s: %s" % (old_name, summary(old_rows)))
        print("crpr %s: %s" % (new_name, summary(new_rows)))
        print()

        if args.paths:
            for name, rows in ((old_name, old_rows), (new_name, new_rows)):
                for row in rows:
                    print("%s %2d  %s -> %s" % (name, row["rank"], row["startpoint"], row["endpoint"]))
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
