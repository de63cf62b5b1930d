# ----------------------------------------------------------------------
# well_taps.py
# N-wells without a tap cell in a GDS
# ----------------------------------------------------------------------
"""Flattens the GDS through every block, merges the n-well shapes and
fails on each n-well region that no tap cell touches.

The tap cells are found by name at any depth of the hierarchy, so the
taps inside a hardened block count for the n-wells around them.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the file's only top cell")
    parser.add_argument("--well", default="1/0", help="n-well layer/datatype")
    parser.add_argument("--tap", default="TAPCELL_", help="prefix of the tap cells' names")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print("FAIL: no top cell %s in %s" % (args.top, args.gds))
        return 1

    layer, datatype = (int(value) for value in args.well.split("/"))
    well_layer = layout.find_layer(layer, datatype)
    if well_layer is None:
        print("FAIL: no shape on layer %s" % args.well)
        return 1
    wells = db.Region(top.begin_shapes_rec(well_layer))
    wells.merge()

    # Tap cell outlines at every level
    taps = db.Region()
    tap_count = 0
    instances = top.begin_instances_rec()
    while not instances.at_end():
        cell = instances.inst_cell()
        if cell.name.split("$")[0].startswith(args.tap):
            transform = instances.trans() * instances.inst_trans()
            taps.insert(cell.bbox().transformed(transform))
            tap_count += 1
        instances.next()

    if wells.is_empty() or tap_count == 0:
        print("FAIL: %d n-well regions and %d tap cells found" % (wells.count(), tap_count))
        return 1

    untapped = wells.not_interacting(taps)
    print("%d n-well regions, %d tap cells, %d n-wells without a tap"
          % (wells.count(), tap_count, untapped.count()))
    for polygon in list(untapped.each())[:20]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print("  untapped n-well %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
    if untapped.count():
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
