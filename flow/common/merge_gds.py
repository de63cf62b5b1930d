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

    # The DEF reader places a mirrored block at its DEF point as if the block
    # had no extent, so it lands beside its place. Each block copy is moved
    # back onto the lower-left corner that the DEF gives it.
    blocks = block_sizes(args.lef)
    places = def_places(args.def_file, blocks, layout.dbu)
    moved = 0
    for inst in list(top.each_inst()):
        name = inst.cell.name
        if name not in blocks or name not in library:
            continue
        width, height = (round(value / layout.dbu) for value in blocks[name])
        orient = str(inst.trans).split()[0]
        extent = {"r0": (0, 0), "m90": (width, 0), "m0": (0, height), "r180": (width, height)}
        if orient not in extent:
            print("merge_gds: %s is placed with a rotation the DEF does not use" % name)
            return 1
        dx, dy = extent[orient]
        point = (inst.trans.disp.x, inst.trans.disp.y)
        if (point[0] - dx, point[1] - dy) in places[name]:
            continue
        if point not in places[name]:
            print("merge_gds: a copy of %s at %s matches no DEF place" % (name, inst.bbox()))
            return 1
        inst.transform(db.Trans(dx, dy))
        moved += 1
    if moved:
        print("merge_gds: %d mirrored block copies moved onto their DEF places" % moved)

    # A block's tree comes in with its own copies of the kit's cells (and of
    # the empty SRAM cells), which the copy renames NAME$1 since the top
    # already has a NAME. Each such
    # copy must equal the top's cell; the block's instances are then turned
    # onto the top's cell and the copy is deleted, so that every kit cell
    # has one definition under its own name.
    kit_cells = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        names = {cell.name for cell in source.each_cell()}
        if not names & set(blocks):
            kit_cells |= names
    shared = 0
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match:
            continue
        empty_view = allowed_empty and allowed_empty.fullmatch(match.group(1))
        if match.group(1) not in kit_cells and not empty_view:
            continue
        original = layout.cell(match.group(1))
        if original is None:
            continue
        if not same_layout(layout, original, cell):
            print("merge_gds: the block's %s differs from the kit's %s" % (cell.name, original.name))
            return 1
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = original.cell_index()
        if cell.parent_cells():
            print("merge_gds: %s is still placed after the swap" % cell.name)
            return 1
        layout.delete_cell(cell.cell_index())
        shared += 1
    if shared:
        print("merge_gds: %d block copies of kit cells replaced by the kit's cells" % shared)

    layout.write(args.out)
    print("merge_gds: %s written, %d cells from the kit's layouts" % (args.out, replaced))
    return 0


def same_layout(layout, first, second):
    """True when the two cells hold the same shapes on every layer and
    the same child instances."""
    for index in layout.layer_indexes():
        one = db.Region(first.begin_shapes_rec(index))
        other = db.Region(second.begin_shapes_rec(index))
        if not (one ^ other).is_empty():
            return False
    return first.child_instances() == second.child_instances()


def block_sizes(paths):
    """SIZE of every CLASS BLOCK macro of the LEF files, in um."""
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if re.search(r"CLASS BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_places(path, blocks, dbu):
    """Lower-left corners of each block's copies in the DEF, in the
    layout's database units."""
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {name: set() for name in blocks}
    for master, x, y in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        if master in places:
            places[master].add((round(int(x) / units / dbu), round(int(y) / units / dbu)))
    return places


if __name__ == "__main__":
    sys.exit(main())
