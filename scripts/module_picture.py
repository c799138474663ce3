#!/usr/bin/env python3
"""Picture of a DEF's placed cells, coloured by the top's module that each belongs to.

At the scale of a whole die a layout viewer leaves cells of a fraction of a pixel out, so the
top's own cells vanish beside its partitions. This draws every cell as a filled box in the
colour of its module (by the instance name's first part), hardened blocks as outlines with
their names, and leaves fill, taps and wires out. --area zooms on a part of the die.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Module prefix, legend name, colour
GROUPS = [
    ("u_arbiter.", "arbiter", 0xE8453C),
    ("u_decoder.", "decoder", 0xF5D000),
    ("u_scoreboard.", "scoreboard", 0xFF8C00),
    ("u_input.", "input", 0x3CB44B),
    ("u_output.", "output", 0x4DA6FF),
    ("u_return.", "return", 0xC77DFF),
    ("", "other top cells: repeaters, hold and clock buffers, resets", 0xA0A0A0),
]
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.I)


def fail(message):
    sys.exit(f"module_picture: {message}")


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(name)
    return sizes, blocks


def frame(shapes, box):
    """A box's edges as lines, so that it covers nothing."""
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    shapes.insert(db.DPath(corners, 0.4))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    args = parser.parse_args()

    sizes, blocks = lef_sizes(args.lef)
    with open(args.def_file) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        fail(f"{args.def_file} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    outline, names = layout.layer(100, 0), layout.layer(101, 0)
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    frame(top.shapes(outline), db.DBox(x0, y0, x1, y1))
    counts = [0] * len(GROUPS)
    centres = [[] for _ in GROUPS]
    found = re.findall(r"^\s*- (\S+) (\S+)(?: \+ \w+)*? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                       components.group(1), re.M)
    if not found:
        fail(f"no placed component in {args.def_file}")
    for name, master, x, y, orient in found:
        if LEFT_OUT.match(master):
            continue
        if master not in sizes:
            fail(f"no SIZE for {master} in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        if master in blocks:
            frame(top.shapes(outline), box)
            top.shapes(names).insert(db.DText(name.replace("\\", ""), db.DTrans(box.center()), 6.0, -1))
            continue
        plain = name.replace("\\", "")
        group = next(index for index, (prefix, _, _) in enumerate(GROUPS) if plain.startswith(prefix))
        counts[group] += 1
        top.shapes(layers[group]).insert(box)
        centres[group].append(box.center())
    # Each module's name at the median of its cells
    for (prefix, label, _), points in zip(GROUPS, centres):
        if prefix and points:
            middle = db.DPoint(sorted(p.x for p in points)[len(points) // 2], sorted(p.y for p in points)[len(points) // 2])
            top.shapes(names).insert(db.DText(label, db.DTrans(middle), 3.0, -1))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#ffffff")
    for index, (_, label, colour) in enumerate(GROUPS):
        props = lay.LayerPropertiesNode()
        props.source = f"{index + 1}/0"
        props.fill_color = props.frame_color = colour
        props.dither_pattern = 0
        props.name = label
        view.insert_layer(view.end_layers(), props)
    for source, colour in (("100/0", 0xFFFFFF), ("101/0", 0xFFFFFF)):
        props = lay.LayerPropertiesNode()
        props.source = source
        props.frame_color = props.fill_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    area = db.DBox(*args.area) if args.area else db.DBox(x0, y0, x1, y1)
    view.zoom_box(area)
    width = max(200, int(area.width() * args.pixels_per_um))
    height = max(200, int(area.height() * args.pixels_per_um))
    view.save_image(args.out, width, height)
    for (_, label, colour), count in zip(GROUPS, counts):
        print(f"module_picture: #{colour:06x} {label}: {count} cells")


if __name__ == "__main__":
    main()
