#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clip_abstract.py
# Block abstract with obstructions clipped to its outline
# ----------------------------------------------------------------------
"""Copy a LEF abstract with every obstruction rectangle clipped to the
macro's SIZE. The abstract writer bloats the obstructions 23 nm past the
outline, over the pins at the edge, so the router can reach a pin neither
along its layer nor by a via, and drops vias onto it that short.

    scripts/clip_abstract.py IN.lef OUT.lef
"""

import re
import sys


def clip(text):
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
            line = "%s%g %g %g %g%s" % (rect.group(1), x0, y0, x1, y1, rect.group(6))
        lines.append(line)
    return "".join(lines)


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    with open(sys.argv[1]) as source:
        text = clip(source.read())
    with open(sys.argv[2], "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
