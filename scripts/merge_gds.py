#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cells merged in as instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's own LEF paths count from the DEF's folder, so every
    # LEF is named here, or the vias are lost with only a warning.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
    config.macro_layouts = [cells]
    # Cells come from the libraries alone: a macro without a layout stays an
    # empty cell, not a copy of its LEF obstruction.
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

    # Pin shapes are also drawn as metal, so that a wire of the level above
    # that lands on a pin meets metal and not only a pin marker.
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        shapes = top.shapes(index)
        pins += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)

    saving = db.SaveLayoutOptions()
    saving.gds2_libname = "merge_gds.py"
    layout.write(args.out, saving)
    print(f"{args.out}: top {top.name}, {sum(1 for _ in layout.each_cell())} cells, {pins} pin shapes drawn as metal")


if __name__ == "__main__":
    main()
