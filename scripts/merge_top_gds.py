#!/usr/bin/env python3
"""Stream a routed DEF that holds hardened blocks to GDS, with the kit's cells and each block's own GDS merged in as instances."""

import argparse
import sys

import klayout.db as db


def lef_sizes(paths, names):
    """SIZE of each named macro in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro in names and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    missing = [name for name in names if name not in sizes]
    if missing:
        sys.exit(f"no SIZE in the LEF files for {', '.join(missing)}")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--block", nargs="+", default=[], help="GDS of each hardened block, its top cell named as its LEF macro")
    parser.add_argument("--black-box", nargs="*", default=["fakeram_256x128", "fakeram_256x64"],
                        help="cells that may stay empty, such as SRAMs inside the blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to the DEF's folder, which would
    # lose every via with only a warning, so all LEFs are given here.
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Library cells first. A block's GDS holds its own copies of the same
    # cells, which are skipped so that every instance, inside a block or not,
    # points at the library's layout.
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
    library_cells = {cell.name for cell in cells.each_cell()}
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    blocks = []
    for path in args.block:
        block = db.Layout()
        block.read(path)
        tops = [cell.name for cell in block.top_cells()]
        if len(tops) != 1:
            sys.exit(f"{path}: expected one top cell, found {tops}")
        differing = []
        for cell in block.each_cell():
            if cell.name in library_cells and not cell.is_empty():
                ours = cells.cell(cell.name)
                if ours.bbox() != cell.bbox():
                    differing.append(cell.name)
        if differing:
            sys.exit(f"{path}: {len(differing)} cells differ from the library, e.g. {', '.join(sorted(differing)[:5])}")
        cells.read(path, block_options)
        blocks.append(tops[0])
        print(f"{path}: block {tops[0]}")

    config.macro_layouts = [cells]
    # A cell's layout comes from the libraries and blocks alone, never from
    # its LEF, so that a missing layout shows up below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.name not in args.black_box:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, e.g. {', '.join(sorted(missing)[:5])}")
    used = {cell.name for cell in layout.each_cell()}
    for name in blocks:
        if name not in used:
            sys.exit(f"block {name} is not placed in {args.def_file}")

    # The DEF reader puts a block's origin at the DEF location whatever its
    # orientation, so a mirrored or turned block would cover the wrong place.
    # Each block instance is moved until its LEF outline starts at that
    # location, as the DEF means.
    sizes = lef_sizes(args.lef, blocks)
    moved = 0
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name not in sizes:
            continue
        width, height = sizes[name]
        outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
        shift = instance.trans.disp - outline.p1
        if shift.x or shift.y:
            instance.transform(db.Trans(shift))
            moved += 1
    print(f"{moved} block instances moved to their DEF outlines")

    # The top's pin shapes are drawn in metal too, as the blocks' are.
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        shapes = top.shapes(index)
        pins += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)

    saving = db.SaveLayoutOptions()
    saving.gds2_libname = "merge_top_gds.py"
    layout.write(args.out, saving)
    print(f"{args.out}: top {top.name}, {sum(1 for _ in layout.each_cell())} cells, blocks {', '.join(blocks)}, "
          f"{pins} pin shapes drawn as metal")


if __name__ == "__main__":
    main()
