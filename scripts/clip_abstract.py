#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clip_abstract.py
# Block abstract with obstructions clipped to its outline
# ----------------------------------------------------------------------
"""Copy a LEF abstract with every obstruction rectangle clipped to the
macro's SIZE. The abstract writer bloats the obstructions 23 nm past the
outline, over the pins at the edge, so the router can reach a pin neither
along its layer nor by a via, and drops vias onto it that short. With a
DEF whose DIEAREA is a rectilinear polygon, the parts of the bounding box
outside it (the top's notch) are also cut out of every obstruction, so
that the chip can place another block there.

    scripts/clip_abstract.py IN.lef OUT.lef [OUTLINE.def]
"""

import re
import sys


def outline_holes(def_text):
    """Rectangles of the bounding box that lie outside the DIEAREA polygon."""
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", def_text)
    if not units or not area:
        raise ValueError("no UNITS or DIEAREA in the outline DEF")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) <= 2:
        return []
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(points, (x0 + x1) / 2, (y0 + y1) / 2):
                holes.append((x0, y0, x1, y1))
    return holes


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def subtract(rect, hole):
    """Pieces of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    low, high = max(y0, k0), min(y1, k1)
    if h0 > x0:
        pieces.append((x0, low, h0, high))
    if h1 < x1:
        pieces.append((h1, low, x1, high))
    return pieces


def clip(text, holes=()):
    size = None
    in_obs = False
    lines = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        if re.match(r"\s*OBS\b", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\b", line):
            in_obs = False
        rect = re.match(r"(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;.*)", line, re.S)
        if in_obs and rect and size:
            x0, y0, x1, y1 = (float(v) for v in rect.group(2, 3, 4, 5))
            x0, x1 = max(0.0, x0), min(size[0], x1)
            y0, y1 = max(0.0, y0), min(size[1], y1)
            if x1 <= x0 or y1 <= y0:
                continue
            pieces = [(x0, y0, x1, y1)]
            for hole in holes:
                pieces = [piece for part in pieces for piece in subtract(part, hole)]
            for piece in pieces:
                lines.append("%s%g %g %g %g%s" % (rect.group(1), *piece, rect.group(6)))
            continue
        lines.append(line)
    return "".join(lines)


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    holes = []
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as outline:
            holes = outline_holes(outline.read())
        if not holes:
            print("clip_abstract: the outline DEF has a rectangular DIEAREA", file=sys.stderr)
            return 1
    with open(sys.argv[1]) as source:
        text = clip(source.read(), holes)
    with open(sys.argv[2], "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
