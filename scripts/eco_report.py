#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_report.py
# Table of the B0 ECO rounds of every level
# ----------------------------------------------------------------------
"""Print the B0 ECO rounds of each level as a reStructuredText table,
from the rounds' change reports, the level's netlist proof and its whole
sign-off run.

    scripts/eco_report.py --level NAME --round ROUND=REPORT... --equiv DIR
        [--signoff REPORT.json --def FINAL.def] ... [--out FILE]
"""

import argparse
import hashlib
import json
import os
import re
import sys

COUNTS = {
    "start instances": "start",
    "instances added": "added",
    "instances removed": "removed",
    "instances resized": "resized",
    "instances moved": "moved",
    "Vt swaps among resized": "swaps",
    "instances changed": "changed",
    "macros moved": "macros",
}
LISTS = ("added", "removed", "resized", "moved")

COUNT_LINE = re.compile(r"^(%s)\s+(\d+)$" % "|".join(re.escape(label) for label in COUNTS))
SHARE_LINE = re.compile(r"^share changed\s+(\d+\.\d+)%$")
SHAPE_LINE = re.compile(r"^(supply|pin|outline) shapes\s+(\d+) lost, (\d+) new$")
SPARE_LINE = re.compile(r"^spare cells(?: (\w+))?\s+(\d+)$")
NAME_LINE = re.compile(r"^(%s) (\S+)$" % "|".join(LISTS))
VERDICT_LINE = re.compile(
    r"^(PASS|FAIL): (\d+) of (\d+) instances changed \((\d+\.\d+)%, at most (\d+(?:\.\d+)?)%\), "
    r"(\d+) macros moved, (\d+) supply, pin and outline shapes changed$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_changes(path):
    if not os.path.isfile(path):
        raise ReportError("%s: change report missing" % path)
    with open(path) as source:
        lines = source.read().splitlines()

    found = {}
    names = {kind: [] for kind in LISTS}
    spares = {}
    verdict = None
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        if verdict is not None:
            raise ReportError("%s: line after the verdict: %r" % (where, line))
        match = COUNT_LINE.match(line)
        if match:
            key = COUNTS[match.group(1)]
            if key in found:
                raise ReportError("%s: %s given twice" % (where, match.group(1)))
            found[key] = int(match.group(2))
            continue
        match = SHARE_LINE.match(line)
        if match:
            found["share"] = float(match.group(1))
            continue
        match = SHAPE_LINE.match(line)
        if match:
            found["shapes_" + match.group(1)] = int(match.group(2)) + int(match.group(3))
            continue
        match = SPARE_LINE.match(line)
        if match:
            kind = match.group(1) or ""
            if kind in spares:
                raise ReportError("%s: spare cells %s given twice" % (where, kind or "in all"))
            spares[kind] = int(match.group(2))
            continue
        match = NAME_LINE.match(line)
        if match:
            names[match.group(1)].append(match.group(2))
            continue
        match = VERDICT_LINE.match(line)
        if match:
            verdict = match
            continue
        raise ReportError("%s: cannot parse %r" % (where, line))

    if verdict is None:
        raise ReportError("%s: no PASS or FAIL line at the end" % path)
    missing = [label for label, key in COUNTS.items() if key not in found]
    missing += [label for label, key in (("share changed", "share"), ("supply shapes", "shapes_supply"),
                                         ("pin shapes", "shapes_pin"), ("outline shapes", "shapes_outline"))
                if key not in found]
    if missing:
        raise ReportError("%s: no line for %s" % (path, ", ".join(missing)))
    for kind in LISTS:
        if len(names[kind]) != found[kind]:
            raise ReportError("%s: %d instances %s, but %d named" % (path, found[kind], kind, len(names[kind])))
    if int(verdict.group(3)) != found["start"] or int(verdict.group(2)) != found["changed"]:
        raise ReportError("%s: the verdict line disagrees with the counts" % path)

    # Spare cells are added instances, counted by kind as well
    if "" not in spares:
        raise ReportError("%s: no line for spare cells" % path)
    found["spares"] = spares.pop("")
    found["spare_kinds"] = spares
    if sum(spares.values()) != found["spares"] or found["spares"] > found["added"]:
        raise ReportError("%s: %d spare cells, %d by kind, %d instances added"
                          % (path, found["spares"], sum(spares.values()), found["added"]))

    found["verdict"] = verdict.group(1)
    found["limit"] = float(verdict.group(5))
    return found


def read_proof(folder):
    passed = os.path.isfile(os.path.join(folder, "pass"))
    summary = os.path.join(folder, "report.json")
    result = None
    if os.path.isfile(summary):
        try:
            with open(summary) as source:
                result = json.load(source)["verdict"]
        except (ValueError, KeyError) as error:
            raise ReportError("%s: no verdict (%s)" % (summary, error))
    if not passed and result is None:
        raise ReportError("%s: no netlist proof result" % folder)
    if passed:
        return "pass" + (" (%s)" % result.lower() if result else "")
    return "fail (%s)" % result.lower()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A run counts for the round only if it judged the round's final DEF.
def read_signoff(path, final_def):
    if not path or not os.path.isfile(path):
        return "no whole run", None
    try:
        with open(path) as source:
            report = json.load(source)
        verdict = report["verdict"]
        figures = report.get("figures", {})
        inputs = report.get("inputs", {})
    except (ValueError, KeyError) as error:
        raise ReportError("%s: no verdict (%s)" % (path, error))

    text = verdict
    if "setup_slack_ns" in figures and "hold_slack_ns" in figures:
        text += ", setup %+.1f ps, hold %+.1f ps" % (1000 * figures["setup_slack_ns"], 1000 * figures["hold_slack_ns"])
    if final_def:
        judged = [digest for name, digest in inputs.items() if name.endswith(".def")]
        if sha256(final_def) not in judged:
            text += ", on another layout"
    return text, figures


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def share(count, total):
    return "%d (%.3f%%)" % (count, 100.0 * count / total)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell or "-").ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_rows(level):
    rows = []
    notes = []
    rounds = level["rounds"]
    for index, (name, changes) in enumerate(rounds):
        last = index == len(rounds) - 1
        total = changes["start"]
        rows.append([
            level["name"], name, total,
            share(changes["added"], total), share(changes["removed"], total),
            share(changes["resized"], total), share(changes["swaps"], total),
            share(changes["moved"], total),
            share(changes["spares"], total),
            "%s %s" % (share(changes["changed"], total), changes["verdict"]),
            "%g%%" % changes["limit"],
            level["proof"] if last else "",
            level["signoff"] if last else "",
        ])

    # Spare cells by kind, of the last round that added any
    for name, changes in reversed(rounds):
        if changes["spares"]:
            kinds = ", ".join("%d %s" % (count, kind) for kind, count in sorted(changes["spare_kinds"].items()))
            notes.append("%s, round %s: %d spare cells (%s)." % (level["name"], name, changes["spares"], kinds))
            break

    # Over all rounds, added and moved instances against the first start
    if len(rounds) > 1:
        start = rounds[0][1]["start"]
        added_moved = sum(changes["added"] + changes["moved"] for _, changes in rounds)
        notes.append("%s, all rounds: %s added or moved, at most %g%%."
                     % (level["name"], share(added_moved, start), rounds[-1][1]["limit"]))

    # Sign-off's own count of the layout's changes beside the last round's
    figures = level["figures"] or {}
    changes = rounds[-1][1]
    for kind in ("added", "removed", "resized"):
        key = "cells_" + kind
        if key in figures and figures[key] != changes[kind]:
            notes.append("%s: sign-off counts %d cells %s, the change report %d."
                         % (level["name"], figures[key], kind, changes[kind]))
    return rows, notes


def report(levels):
    header = ["Level", "Round", "Start", "Added", "Removed", "Resized", "Vt swaps", "Moved", "Spares",
              "Changed", "Limit", "Netlist proof", "Sign-off"]
    rows = []
    notes = []
    for level in levels:
        level_table, level_notes = level_rows(level)
        rows += level_table
        notes += level_notes

    lines = ["=============", "B0 ECO report", "=============", "",
             "The table below gives each ECO round of each level against the instances at",
             "its start. Vt swaps are counted among the resized instances and spare cells",
             "among the added ones, and Changed counts every instance changed in any way,",
             "against the limit. The netlist proof and the whole sign-off run belong to",
             "the level's last round.", ""]
    lines += table(header, rows)
    if notes:
        lines.append("")
        lines += ["- " + note for note in notes]
    lines += ["", "The figures were read from these files.", ""]
    for level in levels:
        for path in level["sources"]:
            lines.append("- ``%s``" % path)
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

class LevelAction(argparse.Action):
    def __call__(self, parser, namespace, values, option_string=None):
        levels = getattr(namespace, "levels", None) or []
        if option_string == "--level":
            levels.append({"name": values, "rounds": [], "equiv": None, "signoff": None, "def": None})
        elif not levels:
            parser.error("%s before --level" % option_string)
        elif option_string == "--round":
            round_name, _, path = values.partition("=")
            if not round_name or not path:
                parser.error("--round takes ROUND=REPORT")
            levels[-1]["rounds"].append((round_name, path))
        else:
            levels[-1][option_string[2:]] = values
        namespace.levels = levels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for option in ("--level", "--round", "--equiv", "--signoff", "--def"):
        parser.add_argument(option, action=LevelAction, dest="levels")
    parser.add_argument("--out")
    args = parser.parse_args()
    if not args.levels:
        parser.error("no --level given")

    levels = []
    try:
        for level in args.levels:
            if not level["rounds"] or not level["equiv"]:
                raise ReportError("%s: needs --round and --equiv" % level["name"])
            signoff, figures = read_signoff(level["signoff"], level["def"])
            sources = [path for _, path in level["rounds"]] + [level["equiv"]]
            if level["signoff"] and os.path.isfile(level["signoff"]):
                sources.append(level["signoff"])
            levels.append({
                "name": level["name"],
                "rounds": [(name, read_changes(path)) for name, path in level["rounds"]],
                "proof": read_proof(level["equiv"]),
                "signoff": signoff,
                "figures": figures,
                "sources": sources,
            })
    except ReportError as error:
        print("eco_report: %s" % error, file=sys.stderr)
        return 1

    text = report(levels)
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as target:
            target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
