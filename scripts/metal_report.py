#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_report.py
# Table of the B1 metal ECO of every level
# ----------------------------------------------------------------------
"""Print the B1 metal-only ECO of each level as a reStructuredText
section: spare cells used and left, instances reconnected, nets routed
anew, and the metal and via layers whose shapes differ from B0, from the
patch report, the change report and the B0 and B1 DEFs.

    scripts/metal_report.py --level NAME --patch REPORT --changes REPORT
        --start B0.def --final B1.def ... [--out FILE]
"""

import argparse
import re
import sys
from collections import Counter

USED_LINE = re.compile(r"^spare (\w+)\s+(\d+) used, (\d+) left$")
COUNT_LINE = re.compile(r"^(spare cells used|instances reconnected|nets with new connections)\s+(\d+)$")
VERDICT_LINE = re.compile(r"^(PASS|FAIL): (\d+) of (\d+) instances changed")


class ReportError(Exception):
    pass


def read_patch(path):
    kinds = {}
    counts = {}
    with open(path) as source:
        for line in source:
            line = line.strip()
            match = USED_LINE.match(line)
            if match:
                kinds[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            match = COUNT_LINE.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if not kinds or len(counts) != 3:
        raise ReportError("%s: patch report incomplete" % path)
    return kinds, counts


def read_verdict(path):
    with open(path) as source:
        lines = source.read().splitlines()
    match = VERDICT_LINE.match(lines[-1]) if lines else None
    if not match:
        raise ReportError("%s: no verdict line" % path)
    return match.group(1), int(match.group(2)), int(match.group(3))


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = text.find("END %s" % name)
    if not start or end < 0:
        raise ReportError("DEF without a %s section" % name)
    return text[start.end():end]


def routed_shapes(path):
    """Wiring of every net, and the shapes of each layer and via."""
    with open(path) as source:
        text = source.read()
    wiring = {}
    layers = {}
    for part, label in ((section(text, "NETS"), "net"), (section(text, "SPECIALNETS"), "special")):
        for statement in part.split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b(.*)", statement, re.S)
            route = " ".join(routed.group(2).split()) if routed else ""
            wiring[(label, name)] = route
            layer = None
            for piece in re.split(r"\bNEW\b", route):
                tokens = piece.split()
                if not tokens:
                    continue
                layer = tokens[0]
                shapes = layers.setdefault(layer, Counter())
                shape = [layer]
                for token in tokens[1:]:
                    if token in ("(", ")"):
                        continue
                    if token in ("RECT", "MASK", "VIRTUAL", "STYLE"):
                        shape.append(token)
                        continue
                    if re.match(r"^[A-Za-z]", token) and token not in ("*",):
                        # a via, counted under its own name
                        layers.setdefault(token, Counter())[(name, tuple(shape[-2:]))] += 1
                    else:
                        shape.append(token)
                shapes[(name, tuple(shape))] += 1
    return wiring, layers


def compare_layouts(start, final):
    start_wiring, start_layers = routed_shapes(start)
    final_wiring, final_layers = routed_shapes(final)
    rerouted = sorted(name for key, name in ((k, k[1]) for k in set(start_wiring) | set(final_wiring))
                      if start_wiring.get(key) != final_wiring.get(key))
    layers = sorted(layer for layer in set(start_layers) | set(final_layers)
                    if start_layers.get(layer) != final_layers.get(layer))
    special = sorted(k[1] for k in set(start_wiring) | set(final_wiring)
                     if k[0] == "special" and start_wiring.get(k) != final_wiring.get(k))
    return rerouted, layers, special


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", default=[])
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--changes", action="append", default=[])
    parser.add_argument("--start", action="append", default=[])
    parser.add_argument("--final", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()
    counts = {len(args.level), len(args.patch), len(args.changes), len(args.start), len(args.final)}
    if len(counts) != 1 or not args.level:
        parser.error("give --level, --patch, --changes, --start and --final once for each level")

    lines = ["Revision B1", "===========", "",
             "B1 is a metal-only ECO on the routed B0 databases. The table below gives",
             "for each level the spare cells that the patch connects, the instances",
             "whose pins changed nets, the nets whose wiring differs from B0 and the",
             "layers whose shapes differ, from the B0 and B1 DEFs.", ""]
    rows = []
    failed = False
    for level, patch, changes, start, final in zip(args.level, args.patch, args.changes, args.start, args.final):
        try:
            kinds, patch_counts = read_patch(patch)
            verdict, changed, total = read_verdict(changes)
            rerouted, layers, special = compare_layouts(start, final)
        except (ReportError, OSError) as error:
            print("error: %s" % error, file=sys.stderr)
            return 1
        if verdict != "PASS" or changed or special:
            failed = True
        used = ", ".join("%s %d" % (kind, kinds[kind][0]) for kind in sorted(kinds) if kinds[kind][0])
        left = ", ".join("%s %d" % (kind, kinds[kind][1]) for kind in sorted(kinds))
        rows.append((level, "%d of %d" % (changed, total), used, left,
                     str(patch_counts["instances reconnected"]), str(len(rerouted)),
                     " ".join(layers) or "none", str(len(special))))

    header = ("Level", "Instances changed", "Spare cells used", "Spare cells left", "Reconnected",
              "Nets rerouted", "Layers with new shapes", "Supply nets changed")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append("Verdict: %s" % ("FAIL" if failed else "PASS: no instance and no supply net changed"))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
