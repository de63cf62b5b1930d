# ----------------------------------------------------------------------
# merge_gds.py
# Layout DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF and DEF with the flow's layer map. The LEFs are named with full
    # paths, since the technology file's own paths count from the DEF's
    # folder and a via missed there is only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts, each kept as a cell under its own name
    library = {}
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            library.setdefault(cell.name, (source, cell))

    allowed_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in library:
            source, source_cell = library[cell.name]
            cell.clear()
            cell.copy_tree(source_cell)
            replaced += 1
        elif allowed_empty and allowed_empty.fullmatch(cell.name):
            cell.clear()
            print("merge_gds: %s has no layout and stays an empty cell" % cell.name)
        elif cell.child_instances() == 0 and cell.parent_cells() > 0:
            missing.append(cell.name)

    if missing:
        print("merge_gds: no layout for %s" % ", ".join(sorted(missing)))
        return 1

    layout.write(args.out)
    print("merge_gds: %s written, %d cells from the kit's layouts" % (args.out, replaced))
    return 0


if __name__ == "__main__":
    sys.exit(main())
