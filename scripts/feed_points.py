#!/usr/bin/env python3
# ----------------------------------------------------------------------
# feed_points.py
# Supply feed points of both levels' IR runs
# ----------------------------------------------------------------------
"""Write the [power] sources of the sign-off configurations from the
layouts. The top is fed on its M9 straps under each bump pad. A slice is
fed only where the top's M7 straps cross its M6 supply pins; of the four
copies, the one that leaves the widest strip without a strap stands for
all. Without --write the points are printed.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import outline  # noqa: E402

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


# ----------------------------------------------------------------------
# Layout data
# ----------------------------------------------------------------------

def read_text(path):
    with open(path) as source:
        return source.read()


def scale_of(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def net_body(text, net):
    special = text[text.index("\nSPECIALNETS"):]
    start = special.index("\n    - %s " % net)
    return special[start:special.index(";", start)]


def horizontal_straps(path, layer):
    """Horizontal straps of each supply net: (net, y, x0, x1) in um."""
    text = read_text(path)
    scale = scale_of(text)
    straps = []
    for net in ("VDD", "VSS"):
        pattern = r"%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (?:\*|\d+) \)" % layer
        for x0, y, x1 in re.findall(pattern, net_body(text, net)):
            straps.append((net, int(y) / scale, int(x0) / scale, int(x1) / scale))
    if not straps:
        sys.exit("error: no %s straps in %s" % (layer, path))
    return straps


def vertical_straps(path, layer):
    """Vertical straps of each supply net: (net, x, y0, y1) in um."""
    straps = outline.supply_straps(path, layer)
    if not straps:
        sys.exit("error: no %s straps in %s" % (layer, path))
    return straps


def placements(path):
    text = read_text(path)
    scale = scale_of(text)
    found = {}
    for name, x, y, orient in re.findall(
            r"- (u_slice\d) bpa_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        found[name] = (int(x) / scale, int(y) / scale, orient)
    missing = [name for name in SLICES if name not in found]
    if missing:
        sys.exit("error: %s not placed in %s" % (", ".join(missing), path))
    return found


def die_size(path):
    text = read_text(path)
    scale = scale_of(text)
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale


# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

def slice_points(top_def, slice_def):
    width, height = die_size(slice_def)
    m6 = horizontal_straps(slice_def, "M6")
    m7 = vertical_straps(top_def, "M7")
    copies = []
    for name, (x, y, orient) in sorted(placements(top_def).items()):
        if orient not in ("N", "FN"):
            sys.exit("error: %s is placed %s; only N and FN are known" % (name, orient))
        points = {"VDD": [], "VSS": []}
        crossings = []
        for net, strap_x, low, high in m7:
            local = strap_x - x if orient == "N" else x + width - strap_x
            if not 0 < local < width or high < y or low > y + height:
                continue
            crossings.append(local)
            for strap_net, strap_y, left, right in m6:
                if strap_net == net and left <= local <= right and low <= y + strap_y <= high:
                    points[net].append((local, strap_y))
        points = {net: sorted(set(pts)) for net, pts in points.items()}
        if not crossings:
            sys.exit("error: no M7 strap crosses %s" % name)
        gap = max(min(crossings), width - max(crossings))
        copies.append((gap, name, x, orient, points))
    gap, name, x, orient, points = max(copies, key=lambda copy: (round(copy[0], 3), copy[1]))
    for net in points:
        if not points[net]:
            sys.exit("error: no M7 strap of %s lands on %s" % (net, name))
        points[net].sort(key=lambda point: (point[1], point[0]))
    note = ["# Points of %s (%s at x = %.3f um), which leaves the widest strip" % (name, orient, x),
            "# without an M7 strap at its edges, %.3f um; the other copies leave" % gap,
            "# %s um." % ", ".join("%.3f" % other[0] for other in copies if other[1] != name)]
    return note, {net: [("M6", px, py) for px, py in pts] for net, pts in points.items()}


def top_points(top_def):
    width, height = die_size(top_def)
    shape = {"die_width": width, "die_height": height}
    sources = outline.bump_sources(shape, vertical_straps(top_def, "M9"))
    for net in sources:
        if not sources[net]:
            sys.exit("error: no bump of %s lands on an M9 strap" % net)
    note = ["# %d VDD and %d VSS points under the bump pads of a %.3f x %.3f um die." % (
        len(sources["VDD"]), len(sources["VSS"]), width, height)]
    return note, {net: [("M9", px, py) for px, py in pts] for net, pts in sources.items()}


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

def power_block(note, points):
    lines = ["[power]"] + note
    for net in ("VDD", "VSS"):
        lines.append("sources.%s = [" % net)
        row = []
        for layer, x, y in points[net]:
            row.append('["%s", %.3f, %.3f]' % (layer, x, y))
            if len(row) == 6:
                lines.append("    " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("    " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def write_block(path, block):
    """Replace the [power] table, which runs to the first blank line."""
    text = read_text(path)
    match = re.search(r"^\[power\]\n(?:.+\n)*", text, re.M)
    if not match:
        sys.exit("error: no [power] table in %s" % path)
    with open(path, "w") as target:
        target.write(text[:match.start()] + block + text[match.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build", "bpa_top", "2_pdn.def"))
    parser.add_argument("--slice-def", default=os.path.join(ROOT, "build", "bpa_slice", "2_pdn.def"))
    parser.add_argument("--write", action="store_true", help="rewrite the [power] tables in signoff/")
    args = parser.parse_args()

    blocks = {
        "bpa_slice": power_block(*slice_points(args.top_def, args.slice_def)),
        "bpa_top": power_block(*top_points(args.top_def)),
    }
    for level, block in blocks.items():
        path = os.path.join(ROOT, "signoff", level + ".toml")
        if args.write:
            write_block(path, block)
            print("%s: [power] written" % os.path.relpath(path, ROOT))
        else:
            print("# %s\n%s" % (os.path.relpath(path, ROOT), block))


if __name__ == "__main__":
    main()
